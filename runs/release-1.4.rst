Copied tiles on any plane and the engine's clock power (release 1.4)
====================================================================

Release 1.3 missed two of the requirements. Frames of one-fragment pixels with a fragment other than 0 resolved
fewer than two pixels a cycle, and the engine missed release 1.2's standard-cell power goal (24.40 mW against
21.63 mW in eco-whole-9). This record gives the faults as we measured them, the fixes, the tries that failed, and the
layouts and sign-off runs that followed.

Frames of one-fragment pixels
-----------------------------

The classifier made a tile single only when all 64 masks were zero. A tile of masks 0x55, 0xAA or 0xFF was a mixed
tile, fetched as its mask block, ring masks and planes 0 to h of each of its 13 segments, and its pixels were
computed in a slice and then read as their fragment by the drain. The rate bench's new runs on the RTL of commit
1481ca8 (Verilator, seed 1):

.. list-table::
   :header-rows: 1

   * - Run
     - Frame (128 x 128, latency 64 to 128)
     - 1481ca8
     - d81b428
   * - ``frag55``
     - every mask 0x55
     - 1.774
     - 2.466
   * - ``fragmix``
     - 0x55, 0xAA or 0xFF drawn for each pixel
     - 1.178
     - 2.328
   * - ``fraghalf``
     - half the tiles as ``fragmix``, in clusters, the rest mask zero
     - 2.036
     - 2.361
   * - ``fragwork``
     - the reference workload with a tenth of its tiles as ``fragmix``
     - 1.827
     - 2.148

Commit d81b428 makes a tile single when every mask names one fragment, and the single-tile queue keeps the planes
that the tile uses. A tile on one plane is read as eight rows of that plane. A tile on two or more planes reads its
mask block again into the broadcast unit, then each row from every plane it uses, and the broadcast unit assembles
each row from the beats of its pixels' planes (the specification, Service and Broadcast buffer). The other rate runs
and the locked benches give the same figures as on 1481ca8, since their tiles are either all zero or mixed. The copy
case (commit b94dc54) gained four copied tiles on planes {0,1,2,3}, {0,3}, {1,3} and {0,2,3}; on copies of the RTL it
failed for a broadcast unit that writes every lane with every beat (204 pixels wrong), a classifier that drops plane
0 from the set (147), a row count that never advances (202), and a row-plane register that takes the current row in
place of the next (203).

``fraghalf`` passes on both RTLs, so it does not tell them apart. A reading of the changed plan found that single
tiles on four planes need 34 read beats in their 32 cycles, so a frame of them stays below 2.0 whatever the design
(design review, case 39); no run holds it.

Standard-cell power
-------------------

By ``make power-breakdown-rsv_engine`` on eco-whole-9 (files of commit 2eacbba), the root clock tree drew 9.09 mW of the engine's 24.40 mW,
the repair buffers 5.38 mW and the broadcast unit's cells 3.80 mW. The buffers of the root tree took 5.36 mW at its
leaves alone. We walked that tree on the tree stage of engine-route-16 (commit 2eacbba) with ``flow/rsv_engine/root_tree_power.tcl``
(the router's power, slow corner, estimated wires): 1,339 buffers drawing 7.31 mW drove 682 clock gates and 1,064
registers. Split by the gates and registers below each buffer, the classifier's 211 gates took 1.72 mW, the 623
gates that synthesis had inferred on ICGx1, five or six bits each, 2.42 mW, and the broadcast buffer's 47 only
0.07 mW, since they stand together. The repair buffers were mostly the router's cures of nets that it takes to lie among
the slices against crosstalk: 23,601 buffers in 20,764 nets at global route, 3.42 mW.

Tries on engine-route-16's placement (commit 2eacbba), each a tree stage run from its ``3_place.odb`` with the
flow of that commit:

.. list-table::
   :header-rows: 1

   * - Tree
     - Root buffers
     - Their power (mW)
     - Gates on the root
     - Their power (mW)
   * - as built (``-max_skew 25 -max_sink_slew 60``)
     - 1,339
     - 7.31
     - 682
     - 1.55
   * - ``-clone_clock_gates``
     - 687
     - 8.40
     - 1,971
     - 3.74
   * - ``-max_slew 52`` (leaves aim at 48 ps at the slow corner)
     - 520
     - 4.90
     - 682
     - 1.66

Cloning the gates took buffers off the root but put three times as many gate pins on it, and lost. A slower slew
target halved the root's buffers, but once the gates were nested (below) it saved only 0.3 mW (3.66 to 3.36 mW on
the RTL of engine-route-17, not committed), and in engine-route-17 the port registers then stood 33.1 ps from the mean after the
tree, against the flow's band of 30 ps. We kept the libraries' slew.

The fixes that went in:

* Commit d81b428: the classifier's 208 entry gates sit behind one gate for each of its four queue stores, and the
  broadcast buffer's 40 behind one gate that opens for a row's last beat.
* Commit e1f77b8: synthesis infers the engine's gates on ICGx4, 252 gates of 15 bits in place of 623, and the
  engine's repairs run with the router's crosstalk cures off (``tools/hooks/rsv_engine_router.tcl``); no limit asks for
  noise margins.

``engine-route-17`` (not committed: a clock gate for each pixel lane of each broadcast entry, 320 in all, in place of
the row assembly, with ``-max_slew 52`` and the crosstalk cures on) stopped at global route with 6,077 overflowed
gcell edges after repair, 1,500 allowed, round the broadcast buffer: the lanes' gated trees, 28,212 crosstalk
buffers and 15,859 hold buffers. Its worst path ran from the buffer's row count through the row-plane select to a
lane gate's enable, -92.7 ps. The same RTL with the crosstalk cures off still left 1,762 overflowed edges (-12.0 ps).
The row assembly register (commit d81b428) keeps one gate an entry, and the row planes are registered.

Engine layout
-------------

``engine-route-18`` (commit e3ef941): the RTL of d81b428 with the settings of e1f77b8. After the tree the
always-running part holds 304 buffers and 240 gates, 3.13 mW by ``root_tree_power.tcl`` (4,226 clock buffers in all,
against 4,492). Global route read -4.6 ps after its repair and left 14 overflowed gcell edges (1,500 allowed), and
repair_design added 447 buffers where engine-route-16 had added 23,601.

.. code-block:: text

   5_1_grt     slow setup worst -4.6   fast hold worst 10.1   overflowed edges 14   hold buffers 12,727
   5_3_eco     slow setup worst  8.0   fast hold worst 12.8   router violations 0
   7_grid_eco  func slow setup 7.8   func fast hold 12.8   shift slow setup 360.1   shift fast hold 12.8
   port band   slow -23.2 to +26.5 ps, fast -18.4 to +16.6 ps, 0 of 1,321 registers beyond 30 ps

Sign-off
--------

``slice-whole-13`` (files of commit e3ef941, slice files unchanged since 4c7e5fd, ``-j 4``): SIGNOFF PASS, 28 passed, with the figures
of slice-whole-12 (setup +13.4 ps, hold +7.7 ps, 69.97 mW, standard cells 14.96 mW against 15.85, drop 0.58%).
Its mutant draw caught 28 of 30 and 19 of 20; the new survivor, 20, is the equivalent ``highest`` mutant of
``tb/README.rst``.

``eco-whole-10`` (files of commit e3ef941, ``-j 10``) was stopped after 30 minutes. We had run the layout's stages
but not the GDS stage, so its GDS was release 1.3's, and lvs failed:

.. code-block:: text

   FAIL  lvs          0 of 3 items passed, 1777 s
           fail gds/wires: 3426900 wires, vias or pins of the database are missing from the GDS

Its power check had passed by then, with 18.92 mW of standard cells. ``make gds-grid-eco-rsv_engine`` then wrote the
GDS of engine-route-18.

``eco-whole-11`` (files of commit e3ef941, ``-j 12``, engine-route-18 with its supply ECO stage): SIGNOFF PASS, 30
passed.

.. code-block:: text

   goals        6 of 6: standard_cell_power_mw 18.92 (at most 21.63), power_mw 438.74 (at most 467.65),
                ir_drop_pct 1.517 (at most 1.8), bench_pixels_per_cycle 2.034, die 143,369 um2
   setup_slack_ns 0.005012   hold_slack_ns 0.012491   port skew 0.0257 ns (func, slow)   clock_slew_ps 35.553
   ir drop VDD 1.517%, VSS 1.398%   drc 0 on 292 windows   frozen 18 of 18 (0 cells added, removed, resized, moved)
   mutants 28 of 30, control 19 of 20   lines 99.9%   branches 99.5%   synth_cells 82,358   registers 44,429

``make power-breakdown-rsv_engine`` on the two runs (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - eco-whole-9 (2eacbba)
     - eco-whole-11 (e3ef941)
   * - root clock tree
     - 9.09
     - 3.97
   * - repair buffers
     - 5.38
     - 4.45
   * - standard cells in all
     - 24.40
     - 18.92

The goal is met with 2.71 mW to spare, so the row of ``signoff/pending`` for it is gone. Its survivors are those of
eco-whole-9: ``port_rst_n`` (27), the corner flag of slice 1's fill (30) and slice 2's ``luma_valid`` (90).

Own checks
----------

On engine-route-18 (commit e3ef941): equivalence of both released netlists, scan flush of 8 and 79 chains, four-state
runs at both levels, flat timing (func setup +4.9 ps on ``rdret_data[221]``, hold +7.7 ps, shift setup +366.0 ps),
level figures (34.45% of M7 free), floorplan check, census (SLVT 6.4% and 9.9%), route checks and the script tests
(76 of 76) pass. ``make handoff`` passed every check: 94 files (1,400 MB), 777,372 instances of the engine with its
slices, none off the list, 8.1% SLVT among the logic cells, the views within 0.64 ps (engine) and 1.52 ps (slice)
of flat timing.

Not run: DRC on other draws of windows than the default; a noise or crosstalk analysis; a run of single tiles on
four planes, which the read return bounds below two pixels a cycle (design review, case 39).
