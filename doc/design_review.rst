Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the
plan. Each finding below was shown with a failing case, and the plan was changed where a fix is given. A second reading
of the plan added cases 14 to 16, and a reading of the implementation after run engine-whole-2 added cases 17 to
21, and one after run engine-whole-3 case 22. Release 1.2's power plan (the record *Power recovery of release 1.2*) was read the
same way, by a reader with only the requirements and that plan, and gave cases 24 to 34. Cases 35 and 36 are faults of release 1.2 against the requirements, and cases 37 and 38 of release
1.3. The sections of the plan changed for release 1.4 (Classification, Service, Throughput, Broadcast buffer, Flops and
scan chains, Clock gating and power) were read by a reader with only the requirements, the plan and the interface
note, which gave cases 39 to 41; the Slice section as changed for case 36 was not read again. The last column names the test or run
that covers each finding; a run that is not yet in the testbench is marked as planned.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - With all twelve slots busy, a mixed tile waits in the mask decode while a single tile's rows are interleaved
       with mask beats. The next mask block finds the decode full, ``rdret_ready`` falls, the single tile's last rows
       never arrive, its write frame never ends and no slice can drain: a hang.
     - Every request is issued only against space reserved for its beat in its sink, and ``rdret_ready`` is high
       whenever the core is out of reset. A write frame is one tile row, so the write merge never waits for data
       inside a frame.
     - engine bench ``backpressure`` and ``workload`` runs; the fabric model fails any cycle with ``rdret_ready`` low
       out of reset
   * - 2
     - high
     - A 256-tile frame with its 90 mixed tiles in the last third of the walk leaves the slices idle through the single
       tiles: 16,384 / 8,881 = 1.84 pixels per cycle.
     - The classifier reads masks ahead into a 64-entry single-tile and a 64-entry mixed-tile queue, and service
       interleaves them. That does not cure this case: with the band at the end of the walk the classifier reaches
       it only after about 100 single tiles have been written, and the slices then work alone. Not fixed; the
       reference workload and the requirements' frames spread their edges, and a one-band frame is run and its
       figure reported.
     - ``workload`` run (figure ``pixels_per_cycle``); ``band`` run, whose band lies in tile rows 5 to 10 (figure
       ``pixels_per_cycle_band``). No run holds a band at the end of the walk (1.58 pixels a cycle on the RTL of
       commit 5ad662c).
   * - 3
     - high
     - Ring masks read after the pick made the plane reads wait for them: two read latencies per slot. At a latency of
       300 cycles a slice finishes a tile every 570 cycles, 1.93 pixels per cycle.
     - The classifier reads the ring masks ahead and keeps each segment's plane count, so all reads of a tile go out
       back to back at the pick. The target assumes a read latency of 64 to 128 cycles.
     - ``workload`` run with latency drawn from 64 to 128 cycles
   * - 4
     - high
     - Mask 0xAA (every sample on fragment 2) counted as one fragment and was copied from plane 0, which holds
       nothing for it. Fragments {0, 2} gave a count of 2, so plane 2 was never read.
     - A pixel needs planes 0 to its highest index. In a mixed tile every pixel with a mask other than zero is
       queued, and a pixel whose samples all use one fragment k is written as its plane-k fragment (case 36); a tile
       whose pixels each use one fragment is copied from the planes they use (case 37).
     - ``random`` run with masks with gaps and single fragments above 0; the model's ``SegmentTest`` (mask 0xAA)
   * - 5
     - high
     - ``rst_n`` alone cleared the response FIFO's write pointer while the ``clk_reg`` side still ran. Its synchroniser
       saw a three-bit jump, read an occupancy of three and raised ``reg_ack`` with stale data during reset.
     - Each reset is synchronised into both domains. Both FIFO sides are held in reset while either reset is seen and
       released after a handshake, and an outstanding access is aborted.
     - ``reset_core``, ``reset_reg`` and ``reset_both`` runs. ``reset_reg`` asserts the reset in each ``clk_reg``
       cycle of a register transfer, ``reset_core`` in the first three.
   * - 6
     - high
     - ``rst_n`` alone with 40 reads outstanding: after release the walker reuses tag 0 and old beats are taken as a
       new tile's data, and a write frame cut after one beat leaves the fabric inside a frame.
     - ``rst_n`` is asserted together with the reset of the fabric channels, so no return arrives for an earlier
       request and a write frame in progress is dropped. The testbench's fabric model resets with it.
     - ``reset_core`` run in mid-traffic
   * - 7
     - high
     - If the first synthesis gave 58,000 cells at four taps, the nearest-size rule would pick three taps:
       35 x (45 x 12 + 10) / 6 = 3,208 of 3,200 cycles before any stall.
     - No change to the rule, which is the requirements' sizing method. Cells are counted with scan and the register
       policy in, and a value below four is recorded as a throughput risk with its budget.
     - run sizing (commit d2cda69), with counts at two, three and four taps
   * - 8
     - medium
     - Two edge tiles picked ten cycles apart both saw slice 0 lowest, because a tile counted only once its queue
       entries were written. After a stretch of single tiles every slice reads zero and tiles pair up.
     - The distributor keeps the count itself. It adds a tile's worst case (36 taps a queued pixel) at the pick, and
       the slice reports retired and refunded taps within four cycles. Ties go to more free slots, then rotation.
     - ``alledge`` run with per-slice figures; slice bench checks that the reports add up to 36 a queued pixel
   * - 9
     - medium
     - Corners (8, -1) and (-1, 8) share bank (k + 3) mod 4, no bank is idle at four fragments for the result
       write-back, and the single-port queue RAMs see fill writes and head reads collide.
     - Corners are written over two cycles, write-back is budgeted at one bank cycle a result (slice load 86%), and
       each queue RAM has a flop write buffer and a head prefetch.
     - slice bench with the ``alledge``, ``edges`` and ``tiny`` cases
   * - 10
     - medium
     - A new filter is nine writes landing over 65 or more core cycles and at different times in each column, so edge
       pixels in flight mix old and new weights.
     - Two weight and threshold sets per slice. Writes go to the inactive set, a commit swaps them at the next pick,
       and each tile keeps its set. Descriptors are latched at frame start.
     - ``config`` run
   * - 11
     - medium
     - Width 1366: the last tile column writes pixels 1366 and 1367 over the next row, and the ring of tile (0, 0) is
       read from below the surface base.
     - Surfaces are whole tiles and other sizes are rejected with an error status. Ring pixels outside the surface are
       not fetched and the filter takes the nearest pixel inside.
     - ``edges`` run with a rejected size; the fabric model fails any read outside the surfaces
   * - 12
     - medium
     - Reading planes 0 to F - 1 for all 13 region beats makes a tile with one four-fragment pixel cost 54 beats: 60
       such tiles in 100 need 3,600 beats for 3,200 cycles.
     - Each segment is read only up to the planes its own pixels need.
     - ``random`` run; the case statistics give the read beats of each case
   * - 13
     - medium
     - Three rows of two beside a vertical spine contradict the requirements' two rows of three either side of the
       spine, which closes only with the ratios read as width to height.
     - Two rows of three on a horizontal spine, ratios width to height, fabric pins crossing the south row on M7.
     - ``make check-floorplan`` (``scripts/check_floorplan.py``), CI step ``floorplan``. It passes on the placed
       layout of engine-route-2 (commit 52d4b07): two rows of three, north row R0 and south row MX, ratio 1.4999,
       every fabric pin on the south edge on M7 outside the bands.
   * - 14
     - high
     - Set 0 is active and slot A computes with it. Set 1 is filled and committed, slot B is picked with set 1, and
       set 0 becomes inactive while slot A has hundreds of cycles left. The next weight write goes to set 0 and slot
       A's remaining edge pixels mix old and new weights. A test with one update a frame passes.
     - The engine counts resident mixed tiles per set and holds a weight or threshold write, with ``reg_ack`` low,
       while a commit is pending or the inactive set has a resident tile. A commit with no mixed tile resident
       applies at once.
     - ``config`` run, with writes right after a commit
   * - 15
     - high
     - Each single-tile row read needs buffer space until its beat is written. At 128 cycles of latency the 520 row
       beats of 100 tiles keep 21 entries of 512 bits in use, about 10,700 flops the top's estimate left out, and
       with the tile queues and column stages the top needs more than its eleven core chains hold.
     - A 24-entry broadcast buffer, counted in the top's cell, flop and power budgets, and 24 chains in the top (23
       on ``clk``), so 72 scan ports in all.
     - ``workload`` run; the floorplan check's scan chain item on the placed layout of engine-route-2 (24 chains of
       at most 1,492 flops); ``make scan-flush-rsv_engine``, which flushes all 72 chains in CI (commit 5c439b9)
   * - 16
     - high
     - The host holds ``reg_req`` and waits for ``reg_ack`` when ``rst_n`` alone is asserted. If the port waits for
       ``reg_req`` to fall the host hangs, and if it takes the request still high as a new one the aborted access runs
       after the reset.
     - After ``rst_n`` alone the aborted access is acknowledged once, with read data zero, and is not executed again.
       The host lowers ``reg_req`` while ``rst_reg_n`` is low.
     - ``reset_core`` run with a START left outstanding across the reset
   * - 17
     - high
     - ``wr_ready`` crosses 121 um of M7 over the south slice row and then steers the enable of all 305 data
       registers of the write port: -2.6 ps at sign-off (engine-whole-2), and no cell swap gains.
     - The write stream and read request leave through a two-word FIFO whose data words are written only while
       free. The ready meets the handshake registers and one read-pointer copy a 64-bit lane (commit b56f2f0). A
       ready cannot meet one register alone without halving the port's rate; the specification says why.
     - engine bench (16 of 16) and mutants on the new RTL; ``scripts/port_sinks.tcl`` on engine-route-6 (``wr_ready``
       meets 9 cells, each other fabric input one register or one gate); sign-off timing of engine-route-6,
       setup +5.8 ps
   * - 18
     - medium
     - The flow's extraction reads slice 4's chain 1 to ``scan_out[33]`` at -5.5 ps against a nominal 100 ps
       budget in func mode, while sign-off meets it, so the route check and flat timing fail on a port that carries
       nothing in that mode.
     - In func mode the scan outputs lose their setup check, with the reason in the SDC; the hold check and the
       shift-mode budget stay (commit fbadeef).
     - flow timing and flat timing of engine-route-6 (func setup +1.7 ps); sign-off ``exceptions`` and
       ``constrained`` checks
   * - 19
     - medium
     - The engine's VDD drop passes its 2.0% share by 0.01 points, with each slice's current drawn at the middle of
       its M6 pins, two of which lie in reserved bands.
     - Not fixed in release 1.0. A third pair of M7 straps in each gap brings our own analysis to 1.6% but leaves
       the router unable to close round the south-edge fabric pins; the grid keeps two pairs. Release 1.1 fixes it
       as an ECO (case 23).
     - runs engine-route-5 and engine-route-6 (own analysis 1.99% and 1.87%); sign-off ``ir`` of engine-whole-3
   * - 20
     - medium
     - The slices hang on the clock trunk ahead of the spine by their slow-corner tree delay, and from there the
       farthest still reach their registers up to 50 ps after the spine's mean at the slow corner (engine-route-4),
       so the engine's hold margin pays for them at their inputs.
     - Delay buffers on the trunk behind the slices' taps hold the spine back until the latest slice is level
       (commit 5756397). The rest of the hold buffers come from the fabric inputs, whose hold counts from the mean
       arrival with the 5% derate on some 300 ps of tree (engine-route-4).
     - clock report of engine-route-6 (slices +0.9 to +9.5 ps from the mean at the slow corner, -25.6 to +0.5 ps
       at the fast); flat timing of engine-route-6, hold +9.1 ps
   * - 21
     - low
     - The drc check judged 292 of the engine's 1,457 windows in a run.
     - Another draw of windows on the final layout.
     - drc of engine-whole-3
   * - 22
     - high
     - The fabric input registers moved up the clock tree by their clock pins, judged at the fast corner alone and by
       the flow's own mean. The upper nets took up to 90 more pins (66 ps of clock slew), and once the ECO stage
       mended them, 25 port registers stood up to 36.1 ps ahead of the mean at the slow corner against 34.5.
     - The registers of a leaf get a leaf buffer of their own, fed from the level that gives them their lead, with
       delay buffers in front where a level takes them past 24 ps at either loaded corner, against the SDC helper's
       mean; every stage reports the band (commit f03b531).
     - port band reports of engine-route-7 (-26.8 to +30.5 ps at the slow corner, 45.5 ps of slew at most);
       sign-off ``clocks`` on that layout (28.7 ps from the mean at the slow corner, slew 35.8 ps)
   * - 23
     - medium
     - Release 1.0's VDD drop passes the engine's 2.0% by 0.01 points, and any later change at the top would tip it.
       The M7 tracks over ``u_slice_3``, which carries the worst VSS point, are all taken by the fabric runs.
     - Release 1.1's supply ECO on the routed engine: M7 straps over the slices where no fabric run lies, and M8
       bridges from every released M7 strap to the nearest M9 strap of its net; a metal-only change with a drop goal
       of 1.8% on each rail (commit 14d965d).
     - run engine-grid-eco-1 (own drop analysis 1.56% and 1.57%); sign-off run eco-whole-2 (``ir``, ``frozen``,
       ``goals``)
   * - 24
     - high
     - The slice's tile and configuration input registers go behind clock gates, so ``tile_valid`` and
       ``cfg_valid`` reach a gate's enable, which sees the clock earlier than the flops, and the port registers
       leave the root tree whose skew sign-off holds.
     - Kept gated, with the reason: the slice's ports arrive at most 300 ps after the clock, which leaves about 250
       ps at the gate; the tree balances the gated port registers with the rest, and sign-off's ``slack`` (gating)
       and ``clocks`` (port registers within 5% of the mean) judge both.
     - slice layouts slice-route-3 and -4 (flow setup +15.2 and +7.4 ps); sign-off runs slice-whole-7 and -9
       (``slack`` and ``clocks`` pass)
   * - 25
     - medium
     - Once the port registers stay free and the group gates pay less than their sink count, the slice's predicted
       saving is 2.6 mW against the 2.8 mW that 15% needs.
     - The prediction is replaced by sign-off's power check on each routed layout before the whole runs.
     - slice-route-3: 15.353 mW; slice-route-4: 15.274 mW, against the goal of 15.85 mW; sign-off ``goals`` of
       slice-whole-9
   * - 26
     - high
     - A register that copies another in every cycle, given the source's write strobe as its enable, loads the old
       value at the write and then holds it: later pixels use stale weights. A threshold written between a pixel's
       centre read and its compare differs too.
     - Every enable covers each cycle in which the register's new value could differ from the one it holds (a copy
       loads in the cycle after its source may change); a stage register that travels with a pixel loads with the
       pixel's valid, as the value it carried before did.
     - lockstep check of release 1.2 against 1.1: every output compared in every cycle of every locked bench run at
       both levels, the configuration-during-frame runs included (removed in release 1.3, whose fixes change the
       outputs)
   * - 27
     - high
     - A register that reloaded in every cycle of a reset now holds its pre-reset value through the reset, and a
       hand-written group gate that stays shut in reset keeps the registers behind it from resetting.
     - The reset stays first in every register with one and in every enable, and every gate of the RTL opens in
       reset; a register without a reset holds only values that no reader takes before its next load.
     - lockstep reset runs of release 1.2 (slice ``reset``, engine ``reset_core``, ``reset_reg``, ``reset_both``),
       from zeros and from random start states; four-state check; sign-off ``gatesim`` from three random starts and all ones
   * - 28
     - medium
     - A group gate's enable is neither shown to cover the enables behind it nor budgeted, and it is checked at a
       clock pin higher in the tree.
     - Each group gate's enable is exactly the condition of the block behind it (reset or a configuration write;
       a returned drain beat), taken from registers, so it covers them by construction; its setup is timed as a
       gating check.
     - lockstep check of release 1.2; sign-off ``slack`` (gating) of slice-whole-7 and -9
   * - 29
     - medium
     - A group gate saves its sinks' tree only in the cycles in which it is shut; the scheduler's 197 small gates
       open together in nearly every cycle.
     - Only groups that are shut most of the time get a gate (configuration sets, drain FIFO); the scheduler has none.
     - slice-route-4 against -3: 0.08 mW saved, far below the 0.9 mW predicted (recorded as such)
   * - 30
     - medium
     - Equivalence of the new netlists to the new RTL does not show that release 1.2 keeps 1.1's function, and no
       sequential check of 1.1 against 1.2 is planned.
     - The lockstep check compares the two RTL releases at the ports in every cycle under the locked benches;
       each netlist is proved against the new RTL.
     - lockstep check of release 1.2 (removed in release 1.3); sign-off ``equiv``; ``make equiv``
   * - 31
     - medium
     - A new gate whose test pin is not driven in shift cuts its registers out of the scan shift; the scan flush,
       four-state and floorplan scripts are missing from the checks.
     - Every ``rsv_clock_gate`` takes ``test_mode`` on its test pin, and the inferred gates get it from the scan
       swap, so every gate is open in ``shift``; the own checks run on the release layouts.
     - scan flush of every chain at gate level, four-state check, floorplan check (CI and ``make signoff``)
   * - 32
     - low
     - The engine's flop saving is predicted at 4.0 mW where the listed registers hold 3.4 mW.
     - The prediction is replaced by sign-off's power check on the routed engine.
     - engine-route-8 power check (21.33 mW); eco-whole-5 (21.77 mW against 21.63 mW); eco-whole-7 (20.83 mW, passes)
   * - 33
     - low
     - Holding the broadcast entries' input still either costs a cycle or a flop at a fabric port, or adds a select
       path with no budget.
     - An AND of the return bus with the beat's registered valid at each sink, no flop and no cycle; the path is
       timed by sign-off at both corners.
     - sign-off ``slack`` of the engine's whole run; flat timing
   * - 34
     - low
     - The plan says the SRAMs' figures are fixed, but 40.6 of the slice's 55.0 mW of macro power comes from their
       Liberty; the class table of the engine does not add up to the clock group.
     - Restated: the Liberty charges every clock edge whatever the enable, so chip enables change nothing and only
       gating the SRAMs' clocks would; the breakdown finds clock cells by tracing the clock ports (commit 7b6a2d2).
     - ``make power-breakdown-rsv_engine`` on eco-whole-2: clock classes 9.063 mW, equal to the clock group
   * - 35
     - high
     - A frame of single tiles alone at a read latency of 128 cycles: each broadcast entry is held from its row's
       request until its beat has left, about 135 cycles, so 24 entries carry 1.42 pixels a cycle, and frames with
       fewer edges than the reference mix (0 to 25% of the pixels) read 1.53 to 1.98.
     - The buffer is sized for single tiles alone at two pixels a cycle: 40 entries carry 2.37 (Broadcast buffer).
       Its flops take 31 engine chains and 79 scan ports.
     - rate bench runs ``rate0``, ``rate5``, ``rate10``, ``rate20``, ``quarter``, ``wide20`` (latency 64 to 128) and
       ``single128`` (latency 128), each failing below 2.0
   * - 36
     - high
     - A pixel of mask 0xAA whose plane-2 fragment holds an infinity or a NaN comes out saturated, and one of mask
       0x55 with -0 comes out +0: every queued pixel was computed, though it has one fragment.
     - The drain reads a pixel whose samples all use one fragment k as that fragment's word, in four passes of one
       lane when it lies in another lane's bank (section Slice of the specification).
     - rate bench ``copy`` run; the locked ``random`` case at both levels
   * - 37
     - high
     - A 128 x 128 frame whose every mask is 0x55 reads 1.77 pixels a cycle, and one of masks 0x55, 0xAA and 0xFF
       drawn for each pixel 1.18: the classifier made a tile single only when every mask was zero, so such tiles went
       to the slices and read planes 0 to 3 of every segment, 4 + 13 x 3 beats a tile.
     - A tile whose masks each name one fragment is a single tile, read from the planes it uses, and the broadcast
       unit merges each row from the beats of its pixels' planes (Classification, Service, Broadcast buffer).
     - rate bench runs ``frag55``, ``fragmix``, ``fraghalf``, ``fragwork``, each failing below 2.0; ``copy`` with
       copied tiles on two to four planes
   * - 38
     - high
     - The engine drew 24.40 mW of standard-cell power on the workload against release 1.2's goal of 21.63 mW
       (eco-whole-9): every gate of the classifier's queues and of the broadcast buffer was a sink of the
       always-running tree, and with the 623 small gates that synthesis inferred, that tree drew 9.09 mW.
     - The classifier's and the buffer's entry gates sit behind one gate for each store, and synthesis infers its
       gates on ICGx4 (Clock gating and power); the router's crosstalk buffers are left out of the engine's repair.
     - sign-off ``goals`` of eco-whole-11 (18.92 mW)
   * - 39
     - high
     - A single tile on four planes takes 34 read beats against its 32 cycles at two pixels a cycle, so a frame of
       them reads at most 1.86; the reference mix with all 65 single tiles on three planes needs 3,195 beats in 3,200
       cycles.
     - None in the design: a fragment row read returns one plane, so eight rows on four planes are 32 reads. The
       Throughput section states the bound. Reading each row only from the planes its own pixels use would save a
       few beats on random masks and cost 1,792 flops and a 31st core chain.
     - not covered: the rate bench holds twelve runs, the most that sign-off takes, and such a frame would fail
   * - 40
     - low
     - The plan's size table still gave the engine's cells and flops of commit 5ad662c.
     - Restated from the synthesis of engine-route-18 (82,364 cells, 44,429 flops).
     - sign-off ``size`` of eco-whole-11
   * - 41
     - low
     - The interface note gave a single tile's row reads but neither the second mask block read of a tile on two or
       more planes nor the priority of single-tile reads over the other sources, or that their interleaving is free.
     - The Read request port section gives the order of a single tile's reads and the priority.
     - rate bench runs against the locked fabric model, which takes requests in any order
