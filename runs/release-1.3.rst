Throughput over the edge range and single-fragment pixels (release 1.3)
=======================================================================

Release 1.2 missed two of the requirements. Frames with fewer edges than the reference workload resolved fewer than
two pixels a cycle, and single-fragment pixels with a fragment other than 0 were computed rather than copied. This
record gives the faults as we measured them, the fixes, and the layouts and sign-off runs that followed.

Faults
------

Both were measured on the RTL of commit 9d60b96 (release 1.2) in Verilator.

* Single tiles reach the write stream only through the broadcast buffer, and an entry is held from its row's read
  request until its beat has left the buffer: the read latency and about 7 cycles more. At a latency of 128 cycles
  24 entries carry 24 x 8 / 135 = 1.42 pixels a cycle, so every frame whose single tiles carry more than about 70%
  of the pixels stays below 2.0 however fast the slices are.
* The classifier queues every pixel whose mask is not zero and the drain copied only pixels with mask zero. A pixel
  of mask 0x55, 0xAA or 0xFF went through the box and the normaliser, which saturates infinities and NaNs and takes
  the sign from the accumulator: tile 1's pixel (2, 0) of the ``copy`` case came out ``30607bff7bfffbff`` where its
  fragment is ``30607c007d01fe5a``.

Fixes
-----

* Commit 5ad662c: 40 broadcast entries in place of 24 and 8 tile addresses in place of 4 (the specification,
  Broadcast buffer), and the drain reads a pixel whose samples all use one fragment k as that fragment's word, in four
  passes of one lane when it lies in another lane's bank (the specification, Slice). The reference model follows, and
  ``tests/cases/random`` takes the new expected files.
* Commit 83931a0: the engine's synthesis grows to 43,450 flops, so 30 chains on ``clk`` (1,440 to 1,441 flops) and
  one on ``clk_reg``, and 79 scan ports.
* Commit 4c7e5fd: the slice keeps its frozen outline of 438 rows (below).
* Commit d46a281: the rate bench, with its cases. Commit 9d13751: the lockstep check goes, since both fixes change
  the outputs by design.
* Commit 6fb9982: the broadcast unit's second read stage as first laid out (below).

The rate bench on both RTLs (Verilator, figures ``pixels_per_cycle_NAME``):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 (9d60b96)
     - Release 1.3 (5ad662c)
   * - ``rate0`` (no mixed tile)
     - 1.534
     - 2.466
   * - ``rate5``
     - 1.615
     - 2.591
   * - ``rate10``
     - 1.689
     - 2.703
   * - ``rate20``
     - 1.874
     - 2.904
   * - ``quarter`` (25% of the pixels on an edge)
     - 1.978
     - 2.195
   * - ``wide20`` (256 x 256)
     - 1.861
     - 2.930
   * - ``single128`` (latency 128)
     - 1.405
     - 2.340
   * - ``copy``
     - 152 of 152 single-fragment pixels differ
     - exact

The locked engine bench on the RTL of 5ad662c gives 2.034 on the workload (seeds 2 to 4: 2.050 to 2.076) against
2.075 in release 1.2, and 1.940 on the one-band frame against 1.906. With the priority of the mixed channels over
single-tile rows the workload read 2.055, 2.059, 2.051 and 2.061 on seeds 1 to 4, within the seeds' spread, so the
walker's order stays as it was.

The band frame's 96 mixed tiles lie in tile rows 5 to 10. Moved to the start of the walk (rows 0 to 5) and to its
end (rows 10 to 15), with the same generator and seed, the frame reads 2.192 and 1.579 on the RTL of 5ad662c
(1.847 and 1.385 on 9d60b96); these two frames are not cases of the benches.

Slice layouts
-------------

``slice-route-5`` (commit 5ad662c): the drain's read plan adds 48 um2 of cells, and the floorplan's sizing at 63%
gave 439 rows, a die of 17,167.9 um2 against the goal's 17,150 at most. The flow met timing (setup +10.0 ps,
hold +8.6 ps at the fast corner).

``slice-route-6`` (commit 4c7e5fd): the outline frozen at 438 rows, 143.208 x 119.340 um, 17,090.4 um2 as in
releases 1.1 and 1.2, at 63.4% planned utilization. Flow: setup +9.5 ps, hold +7.9 ps, no router violation.

``slice-whole-12`` (files of commit 6fb9982, ``-j 4``): SIGNOFF PASS, 28 passed.

.. code-block:: text

   setup_slack_ns 0.013353   hold_slack_ns 0.007674   port_skew_ns 0.010077   clock_slew_ps 25.887
   power_mw 69.971   macro_power_mw 55.009   standard cells 14.962 (goal 15.85)   ir_drop_pct 0.581
   mutants_percent 96.7   control_mutants_percent 95.0   lines 99.8   branches 99.0   synth_cells 39,192

Engine layouts
--------------

The engine's outline is the one of release 1.2, built from the slice's. The spine's planned utilization rises to
67.1% (17,029 um2 of synthesized cells, 43,450 flops; floorplan budget of engine-route-13, RTL of 6fb9982).

``engine-route-13`` (RTL of 6fb9982, flow of 83931a0): the first layout of the 40-entry buffer, whose second read
stage picks the loaded group's word by a registered one-hot. Global route left 106 overflowed edges (1,500 allowed)
at -39.6 ps; detailed routing ended with no violation at -30.2 ps, and the ECO stage met timing.

.. code-block:: text

   5_3_eco   slow setup worst  5.3   fast hold worst 10.3   router violations 0
   7_grid_eco  func slow setup 4.4   func fast hold 10.0   shift slow setup 304.6   shift fast hold 10.0
   port band  slow -21.3 to +33.1 ps (1 register beyond the flow's 30 ps: column 2's slice_rst_n)
              fast -21.1 to +24.3 ps

``engine-route-14`` (commit 5ad662c): the group that held the last half loads zero, so that the output stage is a
plain OR. Global route read -22.1 ps, but detailed routing left 88 violations, 73 of them shorts on M6 at y < 1 um
beside the fabric pins over ``u_slice_1`` and ``u_slice_3``, where runs jog between M7 tracks and meet the slice's
obstruction. The cells on those nets (port buffers and hold buffers) stood up to 7 um off their pins' x. Extraction
refused the shorts, and the run stopped.

``engine-route-15`` (commit 5ad662c and a stage, not committed, that moved every movable cell on a fabric port's net
to its pin's x after the global-route repair): 865 cells moved, global route read -79.6 ps, detailed routing ended
with no violation, but the ECO stage then added 425 slew buffers and 869 hold buffers and left 196 router
violations. We stopped it and took engine-route-13's RTL back (commit 6fb9982); the flow then rebuilt
engine-route-13 with the same stage contents.

Engine sign-off
---------------

``eco-whole-8`` (files of commit 6fb9982, ``-j 10``, engine-route-13 with its supply ECO stage) passed every check
it reached but one, and we stopped it after 59 minutes, before drc, mutants, goals and levels:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 581 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: rdret_data[296], rdret_data[299]

The tree stage gives a port buffer to ports that meet logic and leaves the read-return registers to their hold
buffers. These two registers needed none, so their ports met their D pins (the routed DEF shows each port's net
with the register alone). Commit 2eacbba gives the ECO stage a port buffer beside the register of any such input.

``engine-route-16`` (commit 2eacbba): engine-route-13's stages up to routing, then the ECO stage with the two port
buffers, routed with no violation.

.. code-block:: text

   5_3_eco     slow setup worst  5.3   fast hold worst 13.0   router violations 0
   7_grid_eco  func slow setup 4.4   func fast hold 13.0   shift slow setup 304.6   shift fast hold 13.0

``eco-whole-9`` (files of commit 2eacbba, ``-j 10``, engine-route-16 with its supply ECO stage): SIGNOFF FAIL on one goal
alone, 29 checks passed.

.. code-block:: text

   FAIL  goals        5 of 6 items passed
           fail standard_cell_power_mw: 24.396 (at most 21.63)
   setup_slack_ns 0.005875   hold_slack_ns 0.012954   port skew 0.0223 ns (func, slow)   clock_slew_ps 29.752
   power_mw 444.220   macro_power_mw 419.825   ir drop VDD 1.517%, VSS 1.398%   drc 0 on 292 windows
   mutants 28 of 30, control 19 of 20   lines 99.9%   branches 99.5%   frozen 18 of 18   synth_cells 81,262
   bench_pixels_per_cycle 2.034   bench_pixels_per_cycle_band 1.94

The goal is release 1.2's: standard cells at most 85% of release 1.1's 25.45 mW. ``make power-breakdown-rsv_engine``
on this run puts 9.09 mW in the root clock tree (6.89 mW in engine-route-12), 5.38 mW in repair buffers, 4.36 mW in
gated flops and 3.80 mW in the broadcast unit's cells. The 40 entries bring about 9,000 gated flops and 16 clock
gates, whose branches the root tree now reaches across the spine. The miss stands in ``signoff/pending`` with its
figure; no recovery was tried in this release, and the run was not repeated with the row in place.

Own checks on engine-route-16 (commit 2eacbba): equivalence of both netlists, scan flush of 79 chains, four-state
runs, flat timing (func setup +3.3 ps on ``rdreq_addr[9]``, hold +7.7 ps, shift setup +321.1 ps), level figures
(34.45% of M7 free), floorplan check, census (SLVT 6.4% and 8.7%), route check and ``make handoff`` (94 files,
787,964 instances flat, none off the list) pass.
