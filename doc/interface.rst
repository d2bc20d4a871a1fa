Fisher-RSV interface
====================

This note specifies what is seen at the ports and registers of the two hardened levels, ``rsv_engine`` and ``rsv_slice``.
It is written to be verified from: every value that a testbench must predict is fixed here, and where two requests can
meet on one address or resource the outcome is given, or the order is stated to be free.

The engine resolves a compressed 4x multisample surface into a one-sample surface of the same size. It reads the
source through the read request and read return ports, writes the result through the write stream, and is programmed
through the register port. All times are in cycles of ``clk`` (the core clock, 690 ps) unless ``clk_reg`` is named.


Surfaces in memory
------------------

A surface is ``width`` x ``height`` pixels, both multiples of 8, and is walked in 8x8-pixel tiles. Tile (tx, ty) has
the index ``idx = ty * tiles_x + tx``, where ``tiles_x = width / 8`` and ``tiles_y = height / 8``. Pixel (x, y) of a
tile has the index ``p = 8 * y + x``. Every surface is stored tile by tile.

.. list-table::
   :header-rows: 1

   * - Surface
     - Address of tile ``idx``
     - Inside a tile
   * - Fragment masks
     - ``MASK_BASE + 64 * idx``
     - byte ``p`` is the mask of pixel ``p``
   * - Fragment plane k (k = 0..3)
     - ``PLANE_BASE + k * PLANE_STRIDE + 512 * idx``
     - pixel (x, y) at ``64 * y + 8 * x``, 8 bytes
   * - Resolved output
     - ``DST_BASE + 512 * idx``
     - pixel (x, y) at ``64 * y + 8 * x``, 8 bytes

A fragment and an output pixel are RGBA16F, 64 bits, with R in bits 15:0, G in 31:16, B in 47:32 and A in 63:48.

A fragment mask gives each of the pixel's four samples a fragment index: sample s (0..3) uses fragment
``mask[2s+1:2s]``. A mask of zero means that all four samples use fragment 0. Gaps in the indices are legal, so mask
0xAA (every sample on fragment 2) is a valid pixel with one fragment, stored in plane 2. The highest index in a mask,
``h``, says that the pixel needs planes 0 to h. A pixel with mask zero needs plane 0 only.


Read request port
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rdreq_valid``
     - out
     - 1
     - a request is offered
   * - ``rdreq_ready``
     - in
     - 1
     - the fabric takes the request in this cycle when valid is high
   * - ``rdreq_addr``
     - out
     - 40
     - byte address, as given per shape below
   * - ``rdreq_shape``
     - out
     - 20
     - bits 2:0 kind, bits 15:3 ``tiles_x``, bits 19:16 outside flags (16 north, 17 south, 18 west, 19 east)
   * - ``rdreq_tag``
     - out
     - 8
     - returned unchanged with the beat

A request moves when ``rdreq_valid`` and ``rdreq_ready`` are both high. Once raised, ``rdreq_valid`` and the request
fields are held until the request moves. Each request is answered with exactly one 512-bit beat on the read return
port, and the fabric returns beats in request order.

.. list-table:: Request shapes
   :header-rows: 1

   * - Kind
     - Name
     - ``rdreq_addr``
     - Beat returned
   * - 0
     - mask block
     - ``MASK_BASE + 64 * idx``
     - the tile's 64 mask bytes, byte ``p`` in bits ``8p+7:8p``
   * - 1
     - ring masks
     - ``MASK_BASE + 64 * idx``
     - the 36 masks round the tile (table below), zero beyond byte 35
   * - 2
     - fragment row
     - any 64-byte aligned address
     - the 64 bytes at the address: fragment i in bits ``64i+63:64i``
   * - 3
     - fragment column
     - any 8-byte aligned address
     - fragment i (i = 0..7) from ``addr + 64 * i``, in bits ``64i+63:64i``
   * - 4
     - corner fragments
     - ``PLANE_BASE + k * PLANE_STRIDE + 512 * idx``
     - the four corner fragments of plane k round tile ``idx``, in bits 255:0, zero above

The engine uses kinds 5 to 7 never. For kinds 1 and 4 the fabric uses ``tiles_x`` to find the neighbouring tiles and
returns zero for every pixel whose outside flag is set: a pixel of the row above is outside when the north flag is set,
and so on, and a corner pixel is outside when either of its two edges is. The fabric reads no memory for an outside
pixel. For kinds 0, 2 and 3 the fabric ignores bits 19:3 of the shape.

.. list-table:: Ring masks (kind 1) and corner fragments (kind 4)
   :header-rows: 1

   * - Byte (kind 1)
     - Fragment (kind 4)
     - Region pixel
     - Taken from
   * - x (0..7)
     -
     - (x, -1)
     - pixel (x, 7) of tile ``idx - tiles_x``
   * - 8 + x
     -
     - (x, 8)
     - pixel (x, 0) of tile ``idx + tiles_x``
   * - 16 + y
     -
     - (-1, y)
     - pixel (7, y) of tile ``idx - 1``
   * - 24 + y
     -
     - (8, y)
     - pixel (0, y) of tile ``idx + 1``
   * - 32
     - 0
     - (-1, -1)
     - pixel (7, 7) of tile ``idx - tiles_x - 1``
   * - 33
     - 1
     - (8, -1)
     - pixel (0, 7) of tile ``idx - tiles_x + 1``
   * - 34
     - 2
     - (-1, 8)
     - pixel (7, 0) of tile ``idx + tiles_x - 1``
   * - 35
     - 3
     - (8, 8)
     - pixel (0, 0) of tile ``idx + tiles_x + 1``

The tag is the engine's own. It uses bits 7:5 for the sink (0 classifier, 1 broadcast unit, 2 + s for slice s) and
bits 4:0 for that sink's use. Nothing outside the engine may depend on the tag's value.

The classifier reads each tile's mask block in tile order, and the ring masks of each mixed tile. A single tile
(Resolve function below) on one plane k is read as eight fragment rows of plane k, rows 0 to 7. A single tile on two
or more planes is read as its mask block again, with the broadcast unit's sink, then for each row 0 to 7 the fragment
row of every plane that the tile uses, lowest plane first. The reads of one single tile keep this order, and those of
consecutive single tiles follow tile order. When more than one source has a read that may go, a single tile's read
goes first, then the mixed streams, then the classifier; how the reads of different sources interleave is otherwise
free.

The engine fetches up to two mixed tiles at once, bound for different slices. Each is fetched as a stream of
``2 + c_0 + ... + c_12`` requests with its slice's sink: the mask block, the ring masks, then the planes of each
segment in order (``c_j`` as under Tile frame below). A picked tile takes stream 0 if that is free and stream 1
otherwise. Two requests in a row never go to the same slice. When both streams have a request that may go, stream 1's
goes first after a read for a single tile or a request of stream 1, and stream 0's after a classifier
read or a request of stream 0. A spacer, which is a mask block read of a tile being fetched with the classifier's
sink, leaves that turn as it was.


Read return port
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rdret_valid``
     - in
     - 1
     - a beat is offered
   * - ``rdret_ready``
     - out
     - 1
     - the engine takes the beat in this cycle when valid is high
   * - ``rdret_data``
     - in
     - 512
     - the beat
   * - ``rdret_tag``
     - in
     - 8
     - the request's tag

A beat moves when ``rdret_valid`` and ``rdret_ready`` are both high. The engine issues a request only when the sink of
its beat has space reserved for it, so ``rdret_ready`` is high whenever the core domain is out of reset, from the fourth rising ``clk`` edge after ``rst_n`` rises. A full sink
never holds the return stream.


Write stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``wr_valid``
     - out
     - 1
     - a beat is offered
   * - ``wr_ready``
     - in
     - 1
     - the fabric takes the beat in this cycle when valid is high
   * - ``wr_sop``, ``wr_eop``
     - out
     - 1
     - first and last beat of a frame
   * - ``wr_addr``
     - out
     - 40
     - byte address of the beat's first byte, 32-byte aligned
   * - ``wr_data``
     - out
     - 256
     - four output pixels, pixel j in bits ``64j+63:64j``

The write stream takes the ``sop`` and ``eop`` framing of the ASTRON dp_components library's block generator
(dp_block_gen), with a ready latency of zero: ``sop`` and ``eop`` mark a frame's first and last beat, and a beat moves
in the cycle when valid and ready are both high. Once raised, ``wr_valid`` and the beat's fields are held until the beat moves.

A write frame is one tile row of the output: two beats, the first (``wr_sop``) holding pixels x = 0..3 at address
``DST_BASE + 512 * idx + 64 * y`` and the second (``wr_eop``) pixels x = 4..7 at that address plus 32. No beat of
another frame comes between the two beats of a frame. The eight rows of a tile are written in order y = 0..7, each
exactly once. The order of frames of different tiles is free: rows of different tiles may interleave at frame
boundaries, and tiles need not finish in index order.


Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - request, four-phase
   * - ``reg_ack``
     - out
     - 1
     - acknowledge, four-phase
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high

All register-port signals are synchronous to ``clk_reg`` (200 MHz), which is asynchronous to ``clk``. A transfer is a
four-phase handshake. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds
all four until it sees ``reg_ack`` high. The engine raises ``reg_ack`` when the access is complete, with ``reg_rdata``
valid for a read and zero for a write. The host then lowers ``reg_req``, and the engine lowers ``reg_ack``, after
which the host may start the next transfer. One transfer is outstanding at a time, and accesses take effect in the
order they are made.

Outside resets, ``reg_rdata`` changes only on the ``clk_reg`` edge that raises ``reg_ack`` and then holds until the
next acknowledge, so it is stable while ``reg_ack`` is low. A register-port reset clears it to zero. For an access
that a core reset ends, it is cleared to zero before the acknowledge.

The request crosses into the core domain through a Gray-coded FIFO and the response returns through another, as in
the cdc_fifo_ctrl controller of the Funbase IP library (Gray-coded FIFO controller). At the rated clocks,
``reg_ack`` rises at most 5 ``clk_reg`` cycles after ``reg_req``, unless the write is held, and a whole transfer takes 8.
A write to a weight or threshold register can be held longer (see Filter sets below).

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``CONTROL``
     - W
     - bit 0 ``START`` (start a frame), bit 1 ``COMMIT`` (swap filter sets). Reads return 0.
   * - 0x01
     - ``STATUS``
     - R
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``ERROR``, bit 3 ``ACTIVE_SET``, bit 4 ``COMMIT_PENDING``
   * - 0x02
     - ``ID``
     - R
     - constant 0x52535601
   * - 0x04
     - ``MASK_BASE_LO``
     - RW
     - address bits 31:6 in bits 31:6, bits 5:0 read 0
   * - 0x05
     - ``MASK_BASE_HI``
     - RW
     - address bits 39:32 in bits 7:0
   * - 0x06
     - ``PLANE_BASE_LO``
     - RW
     - address bits 31:9 in bits 31:9, bits 8:0 read 0
   * - 0x07
     - ``PLANE_BASE_HI``
     - RW
     - address bits 39:32 in bits 7:0
   * - 0x08
     - ``PLANE_STRIDE``
     - RW
     - byte stride between planes, bits 31:9, bits 8:0 read 0
   * - 0x0A
     - ``DST_BASE_LO``
     - RW
     - address bits 31:9 in bits 31:9, bits 8:0 read 0
   * - 0x0B
     - ``DST_BASE_HI``
     - RW
     - address bits 39:32 in bits 7:0
   * - 0x0D
     - ``SIZE``
     - RW
     - width in pixels in bits 15:0, height in pixels in bits 31:16
   * - 0x10 + n
     - ``WEIGHT0`` .. ``WEIGHT8``
     - W
     - filter weights of tap position n (n = 0..8), byte s for sample s, signed. Reads return 0.
   * - 0x19
     - ``THRESHOLD``
     - W
     - edge threshold in bits 11:0. Reads return 0.

Bits that a field does not name read 0 and are ignored on write. Every other address reads 0 and ignores writes.
Tap position n is the neighbour at (dx, dy) = (n mod 3 - 1, n div 3 - 1), so n = 4 is the pixel itself.

Frames
~~~~~~

Writing ``START`` latches the descriptor registers (0x04 to 0x0D) into the frame's working copy, clears ``DONE`` and
``ERROR`` and sets ``BUSY``. The descriptor registers can be rewritten at any time after that, and affect only the
next frame. A ``START`` with a width or height that is zero or not a multiple of 8 is rejected: ``ERROR`` is set,
``DONE`` is cleared and nothing else happens. A ``START`` while ``BUSY`` is high is ignored, whatever the size. When the last write beat
of the frame has moved, ``BUSY`` falls and ``DONE`` rises. ``PLANE_STRIDE`` is not checked. Surfaces that overlap in
memory give results that the fabric's order decides.

Filter sets
~~~~~~~~~~~

Each slice holds two filter sets, each of nine weight words and one threshold. ``ACTIVE_SET`` names the set that
newly claimed tiles use, and weight and threshold writes always go to the other set, the inactive one. Each mixed tile
keeps the set it was claimed with until its last pixel has been written. ``COMMIT`` swaps the sets: it sets
``COMMIT_PENDING``, and the swap takes place when the next mixed tile in tile order is claimed for a slice, which is
the first tile to use the new set, or as soon as no mixed tile is resident, whichever comes first. A mixed tile is claimed, and takes its
set, when it leaves the mixed-tile queue, and is resident from then until its last pixel has been written. A second ``COMMIT`` while one is pending has no further
effect.

A weight or threshold write is held, with ``reg_ack`` low, while a commit is pending or while any resident tile uses
the inactive set. It completes once neither holds, so a write never changes a set that a tile is using. Resident
tiles always finish, so a held write always completes while the write stream moves. A read is never held except
behind a held write.

Resets of the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

See Resets below for both resets. For the register port, a core reset (``rst_n``) alone ends an access that was made
but not yet acknowledged: once the reset is over, the engine raises ``reg_ack`` once for it, with ``reg_rdata`` zero,
and the access is not executed afterwards. If the access had already taken effect in the core, the core reset has
cleared it. A request raised during a core reset waits, and is executed after it. A register-port reset
(``rst_reg_n``) ends every access without an acknowledge. The host must lower ``reg_req`` while ``rst_reg_n`` is low,
and may raise it again from the first ``clk_reg`` cycle after ``rst_reg_n`` rises. A request raised less than one
``clk_reg`` cycle before ``rst_n`` falls, or still waiting when a further core reset falls less than 3 ``clk_reg``
cycles after the last one ended, may be executed after that reset or ended by it.


Resolve function
----------------

For each pixel of the surface the engine writes one RGBA16F value.

* A pixel whose four samples use one fragment k (masks 0x00, 0x55, 0xAA and 0xFF) is written as its plane-k
  fragment, bit for bit: -0, infinities and NaNs with their payloads included.
* Every other pixel is queued in a slice and given a luma edge test. A pixel that does not test as an edge is written
  as the coverage-weighted box of its samples. An edge pixel is written as the 3x3-pixel filter of the active set
  that its tile was claimed with.

A tile whose 64 pixels each use one fragment is a single tile. It never enters a slice, and the engine reads each of
its rows from every plane that the tile uses. Any other tile is a mixed tile. In a mixed tile a one-fragment pixel
with k other than 0 is still queued in its slice and counts in the load reports, and its computed value is not
written.

Fragment values
~~~~~~~~~~~~~~~

Each FP16 channel value v (sign ``s = v[15]``, exponent ``e = v[14:10]``, fraction ``f = v[9:0]``) is taken as the
integer pair (M, E):

.. list-table::
   :header-rows: 1

   * - Exponent
     - M
     - E
   * - 0
     - f
     - 1
   * - 1 to 30
     - 1024 + f
     - e
   * - 31 (infinity, NaN)
     - 2047
     - 30

so the value is ``(-1)^s * M * 2^(E - 25)``, and infinities and NaNs count as the largest finite value with their
sign.

Luma edge test
~~~~~~~~~~~~~~

Each channel c of R, G and B gives a 10-bit code u(c): 0 if its sign bit is set, 1023 if E is 15 or more, and
``M >> (15 - E)`` otherwise. The luma of a fragment is ``L = u(R) + 2 * u(G) + u(B)`` (0 to 4092). The test takes the
fragments that the pixel's samples reference (one to four of them, duplicates once), and the pixel is an edge when
``max(L) - min(L) > THRESHOLD`` of the tile's set, as unsigned numbers. A pixel whose samples all reference one
fragment is never an edge.

Accumulation
~~~~~~~~~~~~

Each output channel is a sum of products of a fragment channel (M, E, s) and a signed 8-bit weight w:

``P = (-1)^s * M * w * 2^(E - 1)``

accumulated in a 48-bit two's-complement accumulator that wraps modulo 2^48. The accumulator's value A stands for
``A * 2^-31``, so a weight of 128 is a gain of one. The accumulator cannot wrap when the absolute weights of a pixel
sum to 128 or less. Products are added in no particular order, since integer addition modulo 2^48 is exact.

* Box: the four samples s = 0..3, each with the fragment it references and w = 32.
* Filter: for each tap position n and sample s, the neighbour Q at (x + dx, y + dy), its fragment ``mask_Q[2s+1:2s]``
  and the weight byte s of ``WEIGHTn`` of the tile's set. That is 36 products for each channel.

Neighbours outside the surface are not fetched. The filter takes the nearest pixel inside instead, by clamping each
coordinate on its own: with the west edge outside, x = -1 becomes 0, with the east edge outside, x = 8 becomes 7, and
likewise for y on the north and south edges. With only the west edge outside, tap (-1, -1) of pixel (0, 0) is thus
pixel (0, -1) of the row above. The clamped pixel's mask gives the fragments.

Conversion to FP16
~~~~~~~~~~~~~~~~~~

The result is ``A * 2^-31`` rounded to the nearest FP16 value, ties to an even fraction. A magnitude of 65520 or
more, which would round beyond the largest finite value, is written as 65504 (0x7BFF, or 0xFBFF when negative), so the
output holds no infinity or NaN. The sign bit is set exactly when A is negative, so a small negative result can be written as -0 (0x8000). Subnormal outputs are
produced.


Slice ports
-----------

The slice is placed six times, as ``u_slice_0`` to ``u_slice_5``. Its ports are registered inside the slice and meet
a register of the engine's column stage, with two exceptions. ``pix_ready`` goes straight to the drain's output
register enable, since a registered copy would tell the slice a cycle late that a beat had moved. ``test_mode`` goes
straight to the clock gates, since a register on it would be scrambled during shift.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous reset from the column stage, active low
   * - ``tile_valid``, ``tile_ready``
     - in, out
     - 1
     - tile stream handshake
   * - ``tile_sop``, ``tile_eop``, ``tile_data``
     - in
     - 1, 1, 256
     - tile frame beat
   * - ``pix_valid``, ``pix_ready``
     - out, in
     - 1
     - pixel stream handshake
   * - ``pix_sop``, ``pix_eop``, ``pix_slot``, ``pix_data``
     - out
     - 1, 1, 1, 256
     - pixel frame beat
   * - ``occ_retire``
     - out
     - 7
     - taps retired or refunded in the cycle
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 7, 32
     - filter set write
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains

Both streams follow the framed-stream convention given for the write stream.

Tile frame
~~~~~~~~~~

A tile frame carries one mixed tile into a free slot. Its beats, in order, are:

.. list-table::
   :header-rows: 1

   * - Beats
     - Content
   * - 0, 1
     - the mask block, pixels 0..31 then 32..63 (byte ``p`` of the pair)
   * - 2
     - ring mask bytes 0..31
   * - 3
     - bits 31:0 ring mask bytes 32..35, bit 32 slot, bit 33 filter set, bits 37:34 outside flags (north, south,
       west, east), zero above
   * - 4 on
     - region beats, two tile beats for each fetched plane of each segment

The 100 region pixels, x and y from -1 to 8, are fetched in 13 segments: rows y = 0..7 (segments 0 to 7), the row
above (8), the row below (9), the west column (10), the east column (11) and the four corners (12). Segment j needs
``c_j`` planes, the largest ``h + 1`` over its pixels that lie inside the surface, or zero when none does. Rows 0 to 7
always need at least one. For each segment in order, and for each plane k = 0 .. c_j - 1, the frame holds two tile
beats: the plane-k fragments of the segment's pixels 0..3, pixel i in bits ``64i+63:64i``, then those of pixels 4..7
(row pixels by x, column pixels by y, corners in the order of the table above, the second beat of a corner segment
being zero). The last beat has ``tile_eop``.

The engine sends a tile frame only into a slot that it has reserved. ``tile_ready`` is low in reset and high
otherwise while the slice has a free slot, and once a frame has started the slice takes a beat in every cycle until
its end, so the engine's column stage needs no buffer.

The engine can leave idle cycles, with ``tile_valid`` low, between the beats of a frame and between frames. The slice
ignores ``tile_sop``, ``tile_eop`` and ``tile_data`` in an idle cycle, whatever they hold.

Pixel frame
~~~~~~~~~~~

The slice returns each tile as eight pixel frames, rows y = 0..7 in order, each of two beats laid out as the write
stream's. ``pix_slot`` gives the slot that the tile arrived in, and is constant through a frame. A slice returns its
tiles in the order their frames arrived. ``pix_valid`` and the frame's fields are held until the beat moves.

Load report
~~~~~~~~~~~

Each queued pixel counts as 36 taps when its tile is picked. ``occ_retire`` gives, in each cycle, the taps that the
slice retired or refunded in the cycle before: the taps that the multiply-accumulate array consumed, plus 32 for each
pixel that tested as not an edge. Over a tile the reports add up to exactly 36 for each queued pixel.

Configuration
~~~~~~~~~~~~~

A cycle with ``cfg_valid`` high writes ``cfg_data`` to word ``cfg_addr[3:0]`` of set ``cfg_addr[6]``: words 0 to 8 are
``WEIGHT0`` to ``WEIGHT8`` and word 9 is the threshold (bits 11:0). Bits 5:4 are zero, and other words are ignored.
The engine sends a write only into the inactive set (Filter sets above), so a write and a tile that uses the same set
never meet. A core reset clears both sets to zero.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Logic
   * - ``clk``
     - 690 ps
     - 10 ns
     - everything but the register port's own side
   * - ``clk_reg``
     - 5 ns
     - 10 ns
     - the register port and its side of the two FIFOs

Either clock may run slower than rated, and ``clk``'s period must not exceed ``clk_reg``'s. ``clk_reg`` may stop
while no register access is outstanding and neither reset is asserted.

``rst_n`` (core) and ``rst_reg_n`` (register port) are asynchronous, active low. Each is synchronised into both clock
domains and used as a synchronous reset. Both resets need both clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk_reg`` cycles (20 ns, 29 ``clk`` cycles)
     - clears the core: registers, descriptors, status, both filter sets of every slice, the classifier, walker,
       distributor and every slot. The frame in progress is lost. Register accesses end as given under the register
       port.
   * - ``rst_reg_n`` alone
     - 4 ``clk_reg`` cycles
     - clears the register port and both FIFOs. The core, its registers and a frame in progress continue.
   * - both
     - 4 ``clk_reg`` cycles, overlapping for at least that long
     - both of the above

The minimum length is what the slower domain's two-stage synchroniser needs to see the reset in every case. The
pipelines that it clears (the core's synchroniser, the column stages and the slices' input registers) pass the reset on
as a level, so they need no extra length. Each FIFO side stays in reset until a handshake between the two sides shows
both in reset, and leaves it only after both resets have ended, so neither side reads a pointer that is being cleared.

While a domain is in reset no port behind it takes or offers a transfer. From the fourth rising ``clk`` edge after
``rst_n`` falls until it has risen, ``rdreq_valid``, ``rdret_ready`` and ``wr_valid`` are low. From the fourth rising
``clk_reg`` edge after either reset falls until the FIFO handshake has ended, ``reg_ack`` is low.

``rst_n`` must be asserted together with the reset of the fabric's channels: no return arrives for a request issued
before it, and a write frame in progress is dropped by both sides. A fabric model in a testbench resets with it.


Test ports
----------

``scan_en`` and ``test_mode`` are 0 in functional mode and 1 in scan shift. With ``test_mode`` high every clock gate
is open and the reset synchronisers' outputs are inactive, so shifting is not disturbed by ``rst_n`` or
``rst_reg_n``. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
   * - 0 to 47
     - slice s holds chains 8s to 8s + 7 (its own ``scan_in[7:0]``)
     - ``clk``
   * - 48 to 77
     - engine
     - ``clk``
   * - 78
     - engine
     - ``clk_reg``

A chain holds at most 1,500 flops, stays inside its partition and neither starts nor ends on a synchroniser stage.
Chain order and length come from the layout and are reported with it. In the RTL the scan outputs are driven low and
the chains are stitched after placement.
