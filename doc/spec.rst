Fisher-RSV specification
========================

Fisher-RSV is the multisample resolve engine of a console GPU. It walks a compressed 4x multisample colour surface in
8x8-pixel tiles and writes a one-sample surface of the same size. A tile in which every pixel holds one fragment (all
four samples on one fragment k) is written straight out, each pixel from its own plane k. Every other tile goes, with
its one-pixel apron, to one of six slices, which resolves each of its multi-fragment pixels with a coverage-weighted
box or, on a luma edge, a programmable 3x3-pixel filter. The engine runs at 1.45 GHz (690 ps) on ASAP7 with the
restricted cell list and sustains two resolved pixels per cycle.

What is seen at the ports and registers, and every value that a testbench must predict, is in the interface note
(Fisher-RSV interface). This document is the plan: levels and units, data flow, budgets, memories, clocking,
floorplan and verification.


Levels and units
----------------

One slice is hardened and placed six times in the engine. Both levels go through sign-off.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Content
     - SRAMs
   * - ``rsv_slice``
     - 6 (``u_slice_0`` .. ``u_slice_5``)
     - tile store, pixel queues, edge test, multiply-accumulate array, result drain
     - 10
   * - ``rsv_engine``
     - 1
     - the spine: register port, classifier, walker, distributor, return router, broadcast unit, write merge, column
       stages
     - none of its own

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Job
   * - slice
     - ``rsv_mac``
     - TAPS x 4 channels of FP16 x signed 8-bit weight, aligned into 48-bit accumulators
   * - slice
     - ``rsv_tap_select``
     - for each sample, picks its fragment out of the neighbour read by the sample's mask field
   * - slice
     - ``rsv_scheduler``
     - serves the two queues, reads centres ahead, sequences an edge pixel's taps, clamps at the surface edge
   * - slice
     - ``rsv_edge_test``
     - luma of each referenced fragment, maximum minus minimum against the threshold
   * - slice
     - ``rsv_normalize``
     - 48-bit accumulator to FP16, round to nearest even, saturating
   * - slice
     - ``rsv_fill``, ``rsv_drain``
     - tile frame into banks and queues; finished tile out as 16 pixel-stream beats
   * - slice
     - ``rsv_slice_cfg``, ``rsv_bank_ram``, ``rsv_queue_ram``
     - the two filter sets; SRAM wrappers, the queues' with a flop write buffer and head prefetch
   * - engine
     - ``rsv_reg_port``, ``rsv_cdc_fifo``, ``rsv_regs``
     - register port on ``clk_reg``, Gray-coded FIFOs both ways, descriptor and control registers on ``clk``
   * - engine
     - ``rsv_classifier``
     - reads mask blocks and ring masks ahead, sorts tiles into a single-tile and a mixed-tile queue of 64 entries each
   * - engine
     - ``rsv_walker``
     - read requests against space reserved in their sinks, single-tile rows first, then the two mixed channels,
       then the classifier
   * - engine
     - ``rsv_distributor``
     - per-slice queued-tap count, slot reservation, picks the slice with the fewest queued taps
   * - engine
     - ``rsv_return_router``, ``rsv_broadcast``, ``rsv_write_merge``
     - return beats to their sink; single-tile rows, merged from their planes, to write frames; frame arbitration
       onto the write stream
   * - engine
     - ``rsv_column_stage`` (x3)
     - registers for one slice column: tile trunk, pixel trunk, load report, configuration, reset
   * - both
     - ``rsv_sync``, ``rsv_reset_sync``, ``rsv_clock_gate``
     - wrappers round synchroniser, reset synchroniser and ICG cells

Planned size
~~~~~~~~~~~~

The sizing parameter is ``TAPS`` in ``rsv_pkg``, accepted from 2 to 4 and set to 4, the top of the range. The slice
is instantiated with no parameter override. The throughput target is stated at 4 taps and needs them.

We plan about 39,000 cells for the slice at 4 taps and about 83,000 for the engine's own logic, the 40-entry
broadcast buffer included. Six slices and the engine then come to about 317,000 cells, against the requirements'
estimate of about 305,000 instances (6 x 46,000 + 29,000). All counts are synthesized standard cells. They leave out
the SRAMs, the slice instances, and the taps, fill and repair cells that layout adds.

.. list-table::
   :header-rows: 1

   * - Level
     - Requirements' estimate
     - Planned
     - Last synthesis (run, commit)
   * - ``rsv_slice``
     - 46,000
     - 39,000
     - 39,202 (commit 5ad662c)
   * - ``rsv_engine``, own cells
     - 29,000
     - 83,000
     - 82,364 (engine-route-18, commit e1f77b8)
   * - six slices and the engine
     - 305,000
     - 317,000
     - 317,576

The two levels miss their estimates in opposite directions:

* The slice is 15% under. Its first synthesis gave 37,969 cells at 4 taps (run sizing, commit d2cda69), mostly
  because the estimate allowed for wider pipelines than the multiply-accumulate array needed at 690 ps. Scan does not
  change the synthesized count, since synthesis maps every flop to a cell with a scan twin that layout swaps in one
  for one.
* The engine is 2.8 times its estimate, because that estimate left out the broadcast buffer (see Broadcast buffer)
  and because the column stages and the classifier hold more flops than planned (see Flops and scan chains of the
  engine). Flops are over half the engine's cells: its synthesis in engine-route-18 has 44,429, of which 22,949 are
  in the broadcast unit, 8,739 in the column stages and 8,305 in the classifier.

The sign-off limits carry 92,000 planned cells for the slice and 58,000 for the engine, and the size check allows up
to 1.5 times those figures (138,000 and 87,000), which both levels meet.


Data flow
---------

Classification
~~~~~~~~~~~~~~

The classifier walks the tiles in index order and reads each tile's mask block ahead of service. A tile whose 64 masks
each name one fragment (0x00, 0x55, 0xAA or 0xFF) is a single tile, and its single-tile queue entry keeps the tile
index and the set of planes that its pixels use. For any other tile the classifier also reads the ring masks, and the
mixed-tile queue entry keeps the tile index, its outside flags, the plane count ``c_j`` of each of its 13 segments and
its number of queued pixels. A mask read is issued only while both queues have an entry free that no read in flight
has claimed, so the classifier's returns always have a place.

Service
~~~~~~~

A single tile on one plane is eight row reads of that plane, each returned beat turned by the broadcast unit into one
write frame. A single tile on two or more planes first reads its mask block again, into the broadcast unit, which
keeps each pixel's plane, and then reads each row from every plane that the tile uses, lowest first. The broadcast
unit assembles a row's pixels from the beats of their planes, and the row's last beat writes its entry. A mixed
tile waits for a free slot. The distributor then picks a slice, and the walker issues the tile's mask block, its ring
masks and each segment's planes back to back, so a slot waits one read latency. The walker issues a request only
against space reserved for its beat: a classifier queue entry, a broadcast buffer entry or the slice slot. A slice
takes at most one 512-bit beat every two cycles, since its tile port is 256 bits wide, while the classifier and the
broadcast unit take one every cycle. Returns can arrive back to back whatever the spacing of their requests, so the
walker never issues two consecutive requests to the same slice: another sink's request goes between them, or, when
there is none, a mask block read of the same tile with a tag that the return router discards. A lone channel waits up
to two cycles for another read before it spends such a spacer, so spacers cost 5 to 7% more read beats on the
reference workload. Single-tile rows have the first claim on the request port, then the two mixed channels, then the
classifier, since the single tiles otherwise set the end of the frame. Up to two mixed tiles, bound for different
slices, are served at once, so their requests can fill each other's gaps. The classifier keeps at most 16 mask block
reads (kind 0) in flight, and ring mask reads are not counted. Picks come at most one every eight cycles.

Slice
~~~~~

A slot passes through free, fill, compute and drain. The multiply-accumulate array computes one slot while the other
fills or drains. For each queued pixel the scheduler reads its fragments, the centre tap, into a small centre buffer,
and runs the edge test on them there. A pixel that is not an edge is finished from the buffer in one array cycle with
the box weights. An edge pixel takes the centre from the buffer and reads its eight neighbours, 36/TAPS array cycles
in all (9 at 4 taps). The scheduler reads centres ahead, so the edge test's latency costs no cycle, and reads only the
banks that the samples select. Results go to the slot's spare words through a two-entry buffer, and the budget counts
one bank cycle for each. The drain reads four pixels a cycle. A pixel whose four samples use one fragment k is read
as that fragment's word, and every other pixel as its result. Such a pixel with k other than 0 is still queued and
computed, and its result is not read. Fragment k of pixel (x, y) lies in bank (x + y + k) mod 4, which for k other
than 0 is another lane's bank, so a beat that holds such a pixel is read in four passes of one lane each. The
drain registers each beat's plan, from its masks, a beat ahead.

A slot is filled once its frame has ended and the fill has picked its last pixel into a queue. The fill picks one
pixel a cycle into each queue, the older slot's first, so a younger slot's frame never delays an older slot's turn.
With no other slot computing from its frame's first beat on, ``occ_retire`` shows the slot's first load report at
most 19 cycles after the later of two cycles: the one in which the frame's last beat moves, and the one Q cycles after
its second beat moves, where Q is the number of the tile's pixels in the fuller queue.

The second beat carries the masks of rows 4 to 7, whose pixels reach the pick register two cycles after it moves. A
queue's writes give way to the three reads that fill its head prefetch, so the last pick is made at most Q + 4
cycles after the second beat. The slot becomes ready two cycles after the last pick and is taken for compute in the
next. The first pixel's centre read and edge test then take 8 cycles to its refund on ``occ_retire``, or 12 to its
first taps when it is an edge. From the last beat the same steps take at most 15 cycles.

Streams
~~~~~~~

The tile, pixel and write streams take the ``sop`` and ``eop`` framing of the ASTRON block generator (dp_block_gen)
with a ready latency of zero: ``sop`` and ``eop`` mark a frame's first and last beat, and a beat moves in the cycle
when valid and ready are both high. A tile
frame is one tile. A pixel frame and a write frame are one tile row (two beats, 64 bytes), so the write merge holds the
write stream for two cycles at most and every source's rows can pass.

Load balance
~~~~~~~~~~~~

The distributor keeps each slice's queued taps itself. At the pick it adds the tile's worst case, 36 taps for each
queued pixel, and the slice reports on ``occ_retire`` the taps it retires or refunds (32 when a pixel tests as not an
edge). A report passes a slice register, a column stage register and a distributor register, and is subtracted in the
fourth cycle. Among slices with a free slot the distributor picks the fewest queued taps, then the more free slots,
then the next in rotation. A mixed tile with fewer than 16 queued pixels is set aside, up to four at a time, and
picked once the mixed-tile queue has drained or while a weight write is held, so that the short tiles fill the uneven
finish of the slices at the end of a frame.

Filter sets
~~~~~~~~~~~

Two weight and threshold sets sit in every slice. Writes go to the inactive set, a commit swaps the sets at the next
claim, and every mixed tile carries the set it was claimed with in its frame. A tile is claimed when it leaves the
mixed-tile queue. The engine counts the resident mixed tiles of each set, from the claim to the last pixel beat of the
tile, and holds a weight or threshold write while a commit is pending or the inactive set has a resident tile. A
commit with no mixed tile resident applies at once.


Budgets
-------

Throughput
~~~~~~~~~~

The reference workload is a frame of at least 256 tiles with clustered edges: objects spread over the frame, 25% of
pixels on an edge and edge regions of two or three fragments. The read latency is 64 to 128 cycles, in order. Per 100
tiles at two pixels per cycle we have 3,200 cycles.

.. list-table::
   :header-rows: 1

   * - Resource
     - Per 100 tiles (35 mixed with 45 edge and 10 box pixels, 65 single)
     - Load
   * - read return
     - 65 x 9 + 35 x (4 + 13 x 3) = 2,090 beats, or 2,545 if every segment needs four planes
     - 65%, 80%
   * - write stream
     - 100 x 16 = 1,600 beats
     - 50%
   * - slices
     - 35 x (45 x 9 + 10 + 55) / 6 = 2,742 cycles each, write-back counted
     - 86%
   * - slot turnaround
     - drain 16 + pick 4 + latency 128 + fill 104 = 252, hidden behind the other slot's 470
     -

Two pixels a cycle is the sustained rate. It holds on frames with up to one pixel in four on an edge, not on the
reference mix alone, as long as the read return can carry their single tiles (below). Fewer edges mean more single
tiles: 100 single tiles on plane 0 are 900 read beats (28%) and 1,600 write beats (50%) in 3,200 cycles, and the
broadcast buffer sets their rate (see Broadcast buffer). A single tile on n planes takes 1 + 8n read beats, and one
more for its second mask block read when n is 2 or more, so a frame of one-fragment pixels drawn from three planes (26
beats a tile) loads the read return to 81%. The engine bench's workload run and the rate bench's runs each fail below
2.0 pixels a cycle. They measure clustered frames from no edge to a quarter of the pixels on an edge at a read latency
of 64 to 128 cycles, single tiles alone at 128, and frames of one-fragment pixels on one or three planes, alone, in
half the tiles and in a tenth of the reference workload's. A 256-tile frame whose slices carry about 90% of its cycles
or more can read up to 2% less, since its start and end weigh in: with half the tiles mixed, each with 32 edge and 16
box pixels, the slices carry 50 x (32 x 9 + 16 + 48) / 6 = 2,933 of 3,200 cycles (92%), and such frames read 1.985 to
2.006 pixels a cycle over eight draws, and 2.105 to 2.110 on 1,024 tiles (run rate-mix-1). The margin on the reference
mix is small, so the classifier's lookahead and the four-cycle load view are required.

The read return bounds single tiles on many planes, since a fragment row read returns one plane. A single tile on n
planes of two or more takes 2 + 8n beats against its 32 cycles at two pixels a cycle: 26 beats on three planes (81%)
and 34 on four (106%), so a frame of single tiles on four planes reads at most about 1.86 pixels a cycle. The
reference workload with all 65 of its single tiles on three planes would need 65 x 26 + 35 x 43 = 3,195 beats in 3,200
cycles before spacers, and stays below the target too. Such frames are outside what the fabric's request shapes can
carry at two pixels a cycle. The rate bench's frames of one-fragment pixels use one or three planes, and at most 81%
of the read return.

At fewer taps an edge pixel takes 12 (3 taps) or 18 (2 taps) array cycles, and the slice load rises to
35 x (45 x 12 + 65) / 6 = 3,529 cycles (110%) at 3 taps: below 4 taps the target is not met.

Broadcast buffer
~~~~~~~~~~~~~~~~

Every single-tile row needs a reserved entry from its first read until its beat has left the buffer: the read latency
of up to 128 cycles, and about 7 cycles from the request port through the return router and the buffer's two read
stages, 135 cycles in all, and n - 1 cycles more for a row on n planes. We size the buffer for single tiles alone at
two pixels a cycle, the frame with no edge at all: one row beat every 4 cycles, so 34 entries are in use on average.
The broadcast buffer has 40 entries of 512 bits (20,480 flops), which carry 40 x 8 / 135 = 2.37 pixels a cycle of
single tiles, 18% above the target, and its tile address queue holds 8 tiles, more than the 6 that 40 rows can span.
The reference workload's single tiles need 1.3 pixels a cycle of it.

Entries are reserved, filled and sent in one circular order, as the fabric returns in order, so a completed row goes
to the entry after the last one filled and the tag does not carry the entry. The tag of a single tile's read carries
whether it is the mask block, whether the tile uses one plane, the plane, and whether the beat is its row's last. The
unit keeps the pixel planes of the tile being filled (128 bits) and those of the row being filled, and a row's beats
before its last leave their pixels in a 512-bit assembly register, lane by lane. The last beat writes the entry with
its own pixels and the assembled rest. The entries' gates sit behind one gate that opens only for a row's last beat.
The read stage has four groups of ten entries. Only the group that holds the selected half loads it, and a registered
one-hot of that group picks its word in the output stage.

Flops and scan chains of the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Block
     - Flops (estimate)
   * - broadcast buffer, 40 x 512, with four 256-bit group words, the row assembly and the pixel planes
     - 22,200
   * - mixed-tile queue, 64 x 76 (index 26, flags 4, counts 39, pixels 7)
     - 4,900
   * - single-tile queue, 64 x 30 (index 26, planes 4)
     - 1,900
   * - column stages, 3 x (tile trunk 512, two 256-bit tile halves, pixel trunk 260, load, configuration)
     - 4,800
   * - fabric port registers, return path, write merge
     - 2,000
   * - registers, FIFOs, walker, distributor, tile table
     - 2,500
   * - total
     - 38,300

Synthesis gives more: 44,429 flops at commit d81b428, 44,196 of them on ``clk``. The column stages hold 8,739,
since each also keeps the upper half of a tile beat for each slice and registers both slices' pixel streams in skid
buffers, and the classifier 8,305 with its tile set-aside store. At 1,500 flops a chain the core domain needs 30
chains. We give it 30, and the register port one, so the engine has 31 chains of its own and 79 scan ports with the
slices' 48: up to 1,474 flops a chain on ``clk``, within the 1,500 limit with 1.7% to spare.


Memories
--------

Each slice holds ten of the engine's 60 SRAMs: eight ``fakeram7_128x64`` banks and two ``fakeram7_256x32`` queues. The
kit ships no usable model of either, so the project has its own.

* Banks. Slot A uses banks 0 to 3 and slot B banks 4 to 7. Fragment k of region pixel (x, y), x and y from -1 to 8,
  is word ``10 * (y + 1) + (x + 1)`` of bank ``(k + x + y) mod 4`` of its slot. A pixel's four fragments, four pixels
  of a row and four pixels of a column each fall in four banks. The four corners do not, since (8, -1) and (-1, 8)
  share a bank, and are written over two cycles. The region uses 100 words a bank. The result of tile pixel (x, y) is
  word ``100 + 2 * y + x div 4`` of bank ``(x + y) mod 4``, so the drain also reads four pixels a cycle, one from
  each bank: fragment 0 of a pixel with mask zero lies in the same bank as its result would. Another single-fragment
  pixel's fragment does not, and its beat takes four passes (section Slice).
* Queues. One queue holds pixels needing two planes, the other three or four. An entry (32 bits) holds the slot, the
  pixel index, the sample-to-fragment map and the coverage. Both RAMs are single-port, so each has a flop write buffer
  and a flop head prefetch.
* Neither SRAM has a slow or fast view. Timing uses the typical view with a 10% derate, and figures that rest on it are
  estimates.

The SRAM read (218 ps, 240 ps with the derate) ends in a flop.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 690 ps (func), 10 ns (shift)
     - everything but the register port
   * - ``clk_reg``
     - ``clk_reg``
     - 5 ns (func), 10 ns (shift)
     - the register port's side of the FIFOs

The clocks are asynchronous. Only the register port's Gray-coded FIFOs and the reset synchronisers cross, each bounded
by ``set_max_delay`` 690 ps. Uncertainty is 20 ps for setup and 8 ps for hold, with 5% on-chip variation and 10% on the
SRAMs.

Both resets are synchronised into both domains and used as synchronous resets, since ASAP7's scan flops have no
asynchronous reset. The FIFO sides are held in reset while either reset is seen, and released only after a handshake:
the core side raises a FIFO reset request, the register side clears its pointers and acknowledges, the core side
clears its own, and each side leaves reset only once both resets have ended and the other side has answered. Each
reset's effect and minimum length are in the interface note.

Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1, ``clk`` and ``clk_reg`` run at
100 MHz, and ``test_mode`` holds the clock gates open and the reset synchronisers' outputs inactive. Scan is full, in
chains of at most 1,500 flops that never leave their partition and never start or end on a synchroniser stage: 8 chains
per slice and 31 in the engine (one on ``clk_reg``), 79 in all. Clock gates are ``rsv_clock_gate`` on ICG cells, with
their test pin on ``test_mode``.

Clock gating and power
~~~~~~~~~~~~~~~~~~~~~~

Synthesis turns the load enable of every register into an ICG clock gate, and leaves a register that loads in
every cycle on the free-running clock. In the engine it keeps the enable multiplexer of every register whose
synchronous reset is the core reset, since that reset comes from its synchroniser through ``test_mode``, so those
registers sit behind an ``rsv_clock_gate`` of the RTL whose enable is the reset or the load condition. In ``shift``
every gate is open. A register holds between loads only where no reader takes its value in that time, or where its
new value would equal the one it holds, so the gates change no output in any cycle.

Release 1.1 left 1,295 flops of the slice and 3,429 of the engine on the free-running clock, and its root clock tree
drove them and every clock gate in every cycle: 4.2 mW of the slice's 18.7 mW of standard-cell power and 7.0 mW of
the engine's 25.4 mW (the record *Power recovery of release 1.2*, section Baseline). Release 1.2 gates the registers below.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Load enable
   * - slice
     - tile and configuration input registers
     - ``tile_valid``, ``cfg_valid``
   * - slice
     - the fill's pending masks (own gate)
     - reset, a mask beat, the cycle after one, or any mask pending
   * - slice
     - edge test stages, tap steps 1 to 3
     - the valid of the stage before
   * - slice
     - bank and queue request registers, queue counters
     - a request of their slot (the bank's without the centre read's bank decode, to keep the gate's enable early),
       a read or write
   * - slice
     - the configuration sets, the drain FIFO (one gate in front of their small gates)
     - reset or a configuration write; a returned drain beat
   * - engine
     - descriptor, frame, response and configuration registers of the register block
     - reset or the register write, start or response that loads them
   * - engine
     - write merge destination table, classifier group, head and index stages, walker channel fields,
       distributor compare, order and pick stages, broadcast read and output stages, column configuration copies,
       response FIFO words
     - reset or the existing load condition; a head stage loads in the cycle after its entry or read pointer may
       have changed

A gate on the free-running clock costs its share of the root tree in every cycle, whatever its enable. The engine's
queues and buffer therefore gate in two levels: the classifier's 208 entry gates sit behind one gate for each of its
four queue stores (single entries, mixed entries on decode, mixed entries on their ring beat, ring requests), whose
enable is that store's write, and the broadcast buffer's 40 entry gates behind one that opens for a row's last beat.
No register behind these outer gates has a reset, since their enables have no reset term, and in ``shift`` both
levels are open. Synthesis infers its gates on ICGx4 in the engine (15 bits a gate) and on ICGx1 in the slice. In
release 1.3 the engine had 623 inferred gates of five or six bits and 682 gates in all on the root tree, whose 1,339
buffers drew 7.31 mW by the router's estimate after the tree; release 1.4 has 240 gates and 304 buffers there,
3.13 mW (runs engine-route-16 and engine-route-18, slow corner). Sign-off puts the root tree at 3.97 mW of the
engine's 18.92 mW of standard cells (eco-whole-11), against 9.09 of 24.40 mW in release 1.3 (eco-whole-9). The
engine's repairs also leave out the router's buffers against crosstalk on nets among the slices, which no limit asks
for: in release 1.3 they were 23,601 buffers at global route and drew 3.4 mW.

Two more changes cut toggles rather than clocks. The multiply-accumulate array's align stage adds each channel's
lanes in pairs after the shift and registers two 48-bit pair sums a channel (384 flops in place of 768), so the add
tree adds two operands; addition modulo 2^48 is associative, so the sums are bit-exact and the latency stays. The
broadcast entries see the return bus only in their own beats (an AND with the beat's valid), so the 512-bit nets
into them stand still during other beats. The classifier's mask decode and the tile trunk had the same AND in the
first layouts of release 1.2 and lost it again: most return beats go to the slices and the classifier, so holding
the bus at zero between their beats added transitions there rather than removing them (the breakdown of run
engine-route-8 in the recovery record: their repair buffers' power rose by 0.61 and 0.21 mW).

The fabric port registers stay on the free-running clock, since each fabric port meets one flop whose clock the tree
places by hand. The SRAMs' Liberty charges every clock edge whatever the chip enable, so SRAM enables change no
figure; we do not gate the SRAMs' clocks, which the slice's tree sets 15 ps ahead of their registers.


Floorplan
---------

Slice
~~~~~

The slice's outline is 1.2:1, width to height, sized for 63% utilization counted as standard cells, taps and macros
over the core. The area comes from the synthesized netlist, plus the scan swap and its enable tree counted from the
cell views, a 1.7% allowance for placement repair, and the taps. That gave a die of 143.2 x 119.3 um, 438 rows,
which is the outline frozen at RTL freeze. Later RTL changes keep it: the drain's read plan of release 1.3 would size
439 rows, and the frozen outline holds the slice at 63.4% (run slice-route-6).

* Slot A's banks 0 to 3 stand in a column on the west edge, mirrored (MY) so their pins face east into the
  multiply-accumulate array, and slot B's banks 4 to 7 on the east edge (R0), pins facing west. Both columns start
  at y = 23.760 um, with 2.16 um between stacked banks, since touching banks put each upper bank's lowest pin
  within M4 spacing of the bank below. The top banks end at 116.640 um, 2.7 um below the north edge.
* The two queue RAMs stand on the south edge either side of the middle, near the fill and drain logic.
* Every signal pin is on the south edge, which faces the spine in the north row, alternating M3 and M5 at 0.144 um:
  the tile stream to the west, the pixel stream to the east, configuration, clock, reset, test and load report
  between them.
* The grid has M1 and M2 rails, M5 straps at 5.4 um and M6 straps 0.576 um wide at 5.4 um, which are the slice's
  supply pins, and an M5 grid of 0.312 um straps over each SRAM's M4 pins. The slice is fed only where the
  engine's M7 straps cross its M6 straps, so the M6 straps carry a bank's 1.5 mW from a crossing up to 12 um
  away. M6 may be at most 0.64 um wide. Nothing of the slice lies above M6.

Engine
~~~~~~

The engine is 1.5:1. The six slices stand in two rows of three either side of a spine that runs east to west through
the middle: the north row (``u_slice_0``, ``u_slice_2``, ``u_slice_4`` from west to east) in R0 with its pins on its
south edge, the south row (``u_slice_1``, ``u_slice_3``, ``u_slice_5``) mirrored (MX) with its pins on its north edge.
The columns are 9.864 um apart (9.9 um rounded down to the pins' 0.144 um step, so no channel passes 10 um), plain
channels with hard placement blockages, and a margin of 7.2 um at each end widens the die. The width is three
slices, two channels and the two margins, 463.8 um, the height a third less, 309.2 um, and the spine what remains
between the rows, 69.4 um, which holds the engine's placed cells at 67% of its area (21,261 um2, run engine-route-18,
commit e3ef941). At 8 um
channels and no margin the spine was 58.3 um tall and 64% full, and its east-west traffic overflowed global routing.

* The fabric ports are on the south edge on M7, in the middle 240 um and outside the reserved bands. They cross the
  south row on M7 to one register each at the spine's south side, placed there and fixed. The read request's and
  write stream's outputs come instead from their port FIFO's read multiplexer, and their ready inputs meet only
  that FIFO's handshake registers (see RTL freeze).
* The register port, ``clk_reg``, ``rst_reg_n`` and the test ports are on the west edge on M4, where the register
  port and its FIFOs sit.
* A third of the M7 tracks over the whole outline is reserved for the GPU's colour buses: 20 north-south bands, 8 um
  wide at a pitch of 24 um from the west edge, blocking M7, V6 and V7 (34.4% of the tracks).
* The grid adds M5 and M6 straps in the spine, a pair of M7 straps at each end of every gap between bands that land
  on the slices' M6 pins, and an M8 and M9 mesh whose M9 straps are the engine's supply pins. Most of the drop lies
  along the slices' M6 pins, from the point at their middle where sign-off draws each slice's current to the nearest
  M7 straps, and then along M7 to the nearest M8 strap of the net. Release 1.0 read 1.99% on VDD and 1.87% on VSS
  (run engine-whole-4). A third pair of M7 straps in every gap crowded the south-edge fabric pins until the router
  could not close round them (run engine-route-5), so release 1.1 adds straps as an ECO on the routed layout
  instead: four more M7 straps in every gap over a slice where no fabric run lies within their spacing, and a 1.6 um
  M8 bridge from every released M7 strap over a slice to the nearest M9 strap of its net, in each space between the
  M8 straps. The fabric runs fill every second track over ``u_slice_3``, which therefore gets the bridges alone.
  The drop is then 1.56% on VDD and 1.57% on VSS (run eco-whole-2), against release 1.1's goal of 1.8% on
  each rail.
* Placement starts from seeded places. Write-stream lane k carries pixel k of each beat, and the return beats'
  fragments k and k + 4 come in on the same lane's pins, so the broadcast unit's rows and the return router's beat
  register start under the pins of their lane, and their traffic stays in it. The classifier starts west of the
  fabric end, and every other cell at the mean of the seeded cells it meets.
* The scan chains are columns of the spine, each put in the order of its flops' clock leaves once the tree is
  built, latest leaf first, so that a shift path seldom runs from an early leaf to a late one. Sign-off counts a
  chain's first flop among the port registers, since its scan input comes from a port, so each chain then starts
  on its flop whose clock lies nearest the mean arrival at both corners of the tree stage; its shift path to the
  next flop gets a hold buffer where it needs one.

Clock trees
~~~~~~~~~~~

In the slice, ``clk`` enters on the south edge and the tree builder balances every register, the clock gates'
branches included, within 20 ps, with the tree on M4 to M6. The SRAMs are taken off the clock while the tree is
built, then each is driven from a tree net at least 15 ps ahead of its registers, since an SRAM input has about 300
ps of setup slack and needs 50 ps of hold. In the engine the slices' clock pins are hung on the register tree ahead of
the spine's registers by the slice's own tree delay, read from its timing view (250 ps at the slow corner), so the
slices' registers meet the column stages near the spine's mean arrival. They can climb no higher than the trunk
behind the first buffer, and from there the farthest slices still came 50 ps late (run engine-route-4), so delay
buffers on the trunk behind the slices' taps hold the spine back, about 16 ps each, until the latest slice is level
with it, and delay buffers in front of the nearer slices level those.

The fabric inputs' registers are clocked early, toward 8 ps ahead of the mean arrival at the fast corner, because
their hold counts from the mean arrival and the 5% derate on some 300 ps of tree takes about 30 ps of it (run
engine-route-4). The registers of one leaf that stand later than that move to a leaf buffer of their own, sized for
them and fed from the tree one level above their old leaf, or higher while they are still short of the lead. Where
a level takes them past 24 ps ahead of the mean at either corner of the tree stage, delay buffers in front of the
leaf hold them back. Every port register must stay within 5% of the period (34.5 ps) of the mean at every corner,
and the flow reports a band of 30 ps at every stage. The mean is the one the SDC's port budgets count from. On engine-route-7 (commit
f03b531) 15 of the 28 new leaves reach the lead and 13 stand short of it by up to 8 ps at the fast corner. The flow
then reads the port registers at -26.8 to +30.5 ps at the slow corner and -19.9 to +15.1 ps at the fast corner. On
engine-route-16 (commit 2eacbba), with the chain heads near the mean and a gate for each lane of the port FIFO words,
the flow reads -21.3 to +33.1 ps and -21.1 to +24.3 ps, the latest being column 2's ``slice_rst_n``, and sign-off
22.3 ps at most (run eco-whole-9). On engine-route-18 (commit e3ef941) the flow reads -23.2 to +26.5 ps and -18.4 to
+16.6 ps, and sign-off 25.7 ps at most (run eco-whole-11).
``clk_reg`` has its own small tree at the west end.

RTL freeze
----------

The RTL is frozen at commit 0ab2328. Its last changes came from the engine's first whole sign-off run (run
engine-whole-1): the broadcast unit's group words became registers of their own, so that the sign-off RTL reader
maps them. After freeze every RTL change names its reason: a report, a review item or a failing test.

Changes after freeze:

* Commit b56f2f0, for the setup miss of run engine-whole-2 (``wr_ready`` to a write lane's register, -2.6 ps). The
  write stream and the read request leave through a two-word FIFO (``rsv_port_fifo``) in place of the skid buffer.
  A word is written only while it is free, and the port shows the word under the read pointer, one copy of which
  stands in each 64-bit lane. ``wr_ready`` and ``rdreq_ready`` then meet only the FIFO's count, valid and
  source-ready registers, the lane pointer copies and the finished-tile flags, all at the port, where before they
  steered every lane's data register. Their timing at the ports is as the interface note gives it.
* Release 1.2, commits 04b02ad, caf782c and 1ea97cf (slice) and b0654c7 and f7eee90 (engine), for the power
  breakdown of release 1.1 in the record *Power recovery of release 1.2*: the load enables, clock gates, pair sums and bus
  isolation of the section on clock gating and power. No port, latency or output value changes in any cycle.
* Release 1.2, commit ca455c5, for the breakdown of run engine-route-8: the AND with the beat's valid comes off the
  return bus toward the classifier's decode and the tile trunk again (section on clock gating and power).
* Release 1.2, commit f887bf8, for the port band of run engine-route-11 (the write port's address lane clocked up to
  38.9 ps after the mean arrival once routed): each 64-bit lane of a port FIFO word has a clock gate of its own in
  place of one gate for the word, so that the gated clock stays within its lane. Same enable and registers.
* Release 1.3, commit 5ad662c, for two faults against the requirements. Frames with fewer edges than the reference
  workload stayed below two pixels a cycle, since 24 broadcast entries held single tiles to 1.42: the buffer has 40
  entries (section Broadcast buffer), and 31 engine chains and 79 scan ports hold its flops (commit 83931a0).
  Single-fragment pixels with a fragment other than 0 were computed, which lost -0, infinities and NaNs: the drain
  reads them as their fragment (section Slice). Both change the outputs: the cycles of every frame with single tiles,
  and the values of such pixels. Commit 6fb9982 keeps the output stage of the buffer's first layout (section
  Broadcast buffer), which routed where the variant of 5ad662c did not.
* Release 1.4, commit d81b428, for two faults against the requirements. Frames of one-fragment pixels with a fragment
  other than 0 went through the slices and read 1.18 to 1.77 pixels a cycle: a tile whose pixels each hold one
  fragment is now a single tile, read from the planes it uses and merged in the broadcast unit (sections
  Classification, Service and Broadcast buffer). The engine missed release 1.2's standard-cell power goal: the
  classifier's entry gates now sit behind one gate for each of its four queue stores and the buffer's behind one
  gate (section Clock gating and power). The cycles of frames with such tiles change, and no output value.

A ready input cannot meet a single register on its way in. A beat that moves in cycle t must be gone from the port in
cycle t + 1, and one that does not move must still be there, so some register that feeds the port must take the
ready of cycle t. With the port's data registers kept out of it, the port shows one of two words through a
multiplexer, as above. Registering the ready first would leave each beat on the port for two cycles, half the write
stream's rate, which the throughput budget cannot spare.
