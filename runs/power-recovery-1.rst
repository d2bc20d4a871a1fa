Power recovery of release 1.2
=============================

Release 1.2 brings the standard-cell power (sign-off's ``power_mw`` less ``macro_power_mw``) down by at least 15%
at each level on the reference workload, which the locked benches drive, with function, throughput and every
signed-off figure kept. This record gives the baseline, the plan and its review, each measure's predicted and
measured saving, and the layouts that judged them.

Baseline
--------

The tables below are the output of ``make power-breakdown-rsv_slice`` and ``make power-breakdown-rsv_engine``
(``scripts/power_breakdown.py``) on the result folders of sign-off runs slice-whole-6 and eco-whole-2 (files of
commit f8c1c96) with the netlists they read. Sign-off's power check runs at the typical corner with extracted wires
and the activity of the workload run on the final netlist. A flop counts as free-running when its clock pin toggles
in over 95% of the cycles; a cell of logic belongs to the unit most of its sinks belong to.

.. code-block:: text

   group (mW)             slice    engine
   power_mw               73.700   467.648
   macro_power_mw         55.044   442.200   (engine: the six slices at 73.70)
   standard cells         18.656    25.449
   clock_power_mw          6.932     9.063
   sequential_power_mw     8.001    10.439
   combinational_power_mw  3.723     5.947
   internal_power_mw      51.113    15.965
   switching_power_mw      6.852     9.241
   leakage_power_mw        1.335     0.243
   goal, 85%              15.86     21.63

.. code-block:: text

   slice, by cell class          cells  internal  switching  leakage   total mW
   flop, gated                    8705     4.929      0.581    0.004    5.514
   clock buffer, root tree         262     1.840      2.336    0.000    4.177
   logic                         27455     1.441      1.667    0.033    3.140
   flop, free-running             1295     2.366      0.120    0.001    2.486
   clock buffer, behind a gate     345     0.997      1.328    0.000    2.325
   repair buffer                  4235     0.149      0.428    0.006    0.583
   clock gate                      566     0.380      0.049    0.002    0.430

   engine, by cell class         cells  internal  switching  leakage   total mW
   clock buffer, root tree         401     2.933      4.064    0.001    6.999
   flop, free-running             3429     6.169      0.122    0.002    6.293
   repair buffer                 32355     1.448      3.292    0.132    4.872
   flop, gated                   31115     3.967      0.167    0.011    4.146
   clock buffer, behind a gate    2155     0.611      0.873    0.015    1.499
   logic                         33015     0.386      0.610    0.078    1.075
   clock gate                      770     0.450      0.112    0.003    0.566

By unit (mW, clock buffers and gates apart): slice ``u_mac`` 6.92, ``u_scheduler`` 2.27, ``u_fill`` 0.65, banks
0.63, own registers 0.64, ``u_normalize`` 0.23, ``u_drain`` 0.14, queues 0.24; engine column stages 4.06,
``u_broadcast`` 3.68, ``u_write_merge`` 1.63, ``u_classifier`` 1.54, ``u_return_router`` 1.34, ``u_walker`` 1.06,
``u_distributor`` 0.97, ``u_regs`` 0.89, ports 0.72.

Gated groups and the share of cycles in which their gates are open (same runs):

.. code-block:: text

   slice unit      gates  registers  mean enable     engine unit      gates  registers  mean enable
   u_mac               6       2196        0.871     u_broadcast         51      13180        0.020
   u_fill             33       1740        0.124     column stages      288       8484        0.027
   u_scheduler       197       1643        0.038     u_classifier       266       7345        0.008
   u_drain           174       1292        0.009     u_write_merge       11        891        0.367
   u_cfg             112        600        0.000     u_walker            75        549        0.262
   u_normalize         4        580        0.113     u_distributor       52        308        0.000
   banks               8        512        0.084     u_return_router     12         72        0.001

Free-running registers of the same runs that load in every cycle with data that is unused or unchanged (share of cycles in which
the output changes):

.. code-block:: text

   slice                                   bits     mW   changes   engine                          bits     mW   changes
   tile_data_in                             256  0.486    0.0173   u_return_router.beat_data        512  1.076    0.0687
   u_fill.pending                           256  0.451    0.0004   u_write_merge.table_dst          372  0.641    0.0000
   u_scheduler.u_edge_test.codes            120  0.216    0.0218   u_classifier.mixed_group_a       244  0.416    0.0004
   g_bank[].u_bank.ram_addr                  56  0.143    0.1004   u_response_fifo.mem              128  0.227    0.0000
   u_scheduler.u_edge_test.differences       78  0.140    0.0273   u_distributor.compare_key         84  0.169    0.0454
   u_scheduler.u_edge_test.lumas             48  0.086    0.0225   column cfg_data                   96  0.168    0.0001
   u_scheduler.step2_weights, step3_weights  64  0.144    0.0968   u_distributor.queued_taps         78  0.155    0.0489
   cfg_data_in                               32  0.057    0.0001   u_walker.channel_counts           72  0.120    0.0002
   edge test thresholds                      36  0.064    0.0000   u_classifier.mixed_head_a, b      76  0.131    0.0004
                                                                   u_regs descriptors and frame     420  0.870    0.0000

Findings of the breakdown (slice-whole-6 and eco-whole-2, files of commit f8c1c96):

* A flop on the free-running clock costs about 1.8 uW, nearly all of it its clock pin's internal power.
* The root tree drives every free-running flop and every clock gate in every cycle: 1,871 sinks in the slice and
  about 4,200 in the engine, about 2.2 and 1.7 uW of tree a sink.
* The slice's multiply-accumulate array is open in 87.1% of cycles because the slice computes in 87.1% of the
  workload's cycles; the neighbour register loads in 75.8% and the centre register in 11.3%, which is exactly the
  array's share, so no bank read goes unconsumed.
* The broadcast unit's 24 row entries (12,288 flops) load in 0.5% of cycles and still draw 1.35 mW, with about
  2 mW in the buffers of the 512-bit net into them, which follows every return beat.
* Leakage of the standard cells is 0.05 mW in the slice and 0.24 mW in the engine at the typical corner, so Vt or
  sizing by slack cannot show a saving.
* The SRAMs' Liberty charges 1.345 pJ on each clock edge whatever the chip enable, plus the stated 1.5 and 1.2 mW,
  so chip enables change no figure.

Plan and review
---------------

1. Load enables on the free-running registers that load unused or unchanged data (both levels). Predicted: slice
   1.6 mW, engine 3.4 to 4.0 mW of flop power.
2. Fewer root-tree sinks: the gated registers leave the root tree, and a gate of the RTL in front of a unit's many
   small gates (the slice's configuration sets and drain FIFO) takes them off it too. Predicted: slice 2.0 mW,
   engine 3.0 mW, at 80% of the share of sinks removed.
3. Pair sums in the multiply-accumulate array's align stage (slice): 384 flops in place of 768, bit-exact, latency
   kept. Predicted 0.6 mW of flops and 0.1 mW of tree.
4. The return bus held still toward the broadcast entries, the classifier's decode and the tile trunk outside their
   own beats (engine). Predicted 0.8 to 1.5 mW.
5. Not taken: Vt or sizing by slack, SRAM enables and SRAM clock gating, operand isolation in the array (its stage
   gates already hold every operand still when no tap issues), neighbour reads (none unconsumed).

The plan was reviewed by a reader with only the requirements and the plan. The findings, their fixes and the tests
that cover them are cases 24 to 34 of the *Design review*.

Layouts and measured savings
----------------------------

Each layout below is ``make`` from synthesis through the level's last stage at the commit named, and its power is
sign-off's ``power`` check alone (``signoff run ... --only power`` with a folder of its own), read with the same
breakdown script. For the engine the slices' own power was not counted in these runs (their folder was being
rerun), which leaves the standard-cell figure as it is.

* slice-route-3 (commit caf782c: measures 1 and 3): 15.353 mW of standard cells, 70.40 mW in all; flow setup +15.2
  ps, hold +9.1 ps; 150 flops on the free clock (1,295 before), 725 clock gates.
* slice-route-4 (commit 1ea97cf: the group gates of measure 2 added): 15.274 mW, 70.33 mW in all; flow setup +7.4 ps
  (the align stage's shift and pair add, ``u_mac.product_shifts`` to ``u_mac.pair_sums``), hold +8.7 ps; die 17,090
  um2 against the locked goal of 16,750 to 17,150.
* engine-route-8 (commit f7eee90 with slice-route-4's slice, then release 1.1's supply ECO stage unchanged):
  21.330 mW of standard cells; flow setup +3.1 ps after the ECO stage (read-return inputs to their port registers),
  hold +12.5 ps; 1,051 flops on the free clock (3,429 before), 896 clock gates.

.. code-block:: text

   slice (mW)                    1.1     route-3   route-4      engine (mW)                   1.1    route-8
   flop, free-running           2.486     0.293     0.293       flop, free-running           6.293    2.087
   flop, gated                  5.514     5.564     5.602       flop, gated                  4.146    3.991
   clock buffer, root tree      4.177     2.883     2.922       clock buffer, root tree      6.999    6.878
   clock buffer, behind a gate  2.325     1.984     2.088       clock buffer, behind a gate  1.499    1.646
   clock gate                   0.430     0.763     0.563       clock gate                   0.566    0.675
   logic                        3.140     3.253     3.268       logic                        1.075    1.025
   repair buffer                0.583     0.612     0.537       repair buffer                4.872    5.028
   standard cells              18.656    15.353    15.274       standard cells              25.449   21.330
   saving                                 17.7%     18.1%       saving                               16.2%

Against the predictions:

* Measure 1 came out as predicted in the flops: the slice's free-running flops fell by 2.19 mW (1.6 predicted,
  before the port registers were counted) and the engine's by 4.21 mW (3.4 to 4.0).
* Measure 2 fell short. The slice's root tree fell by 1.3 mW (2.0 predicted); the two group gates of slice-route-4
  moved 286 small gates off it but saved only 0.08 mW in all, since the tree builder then used more root buffers
  (231 against 126). The engine's root tree fell by only 0.12 mW: its leaves fell by 1.1 mW, but its upper levels
  grew from 30 buffers (0.72 mW) to 166 (1.65 mW), which we take to be the tree builder balancing the many more
  gated branches against the registers left on the root.
* Measure 3 took 384 flops out of the align stage (0.69 mW predicted from its flops); with the rest of measure 1 in
  the same layout it cannot be told apart in slice-route-3's figures.
* Measure 4 paid at the broadcast unit, whose flops and buffers fell from 3.57 to 2.31 mW, but not toward the column
  stages and the classifier, whose repair buffers rose by 0.61 and 0.21 mW: most return beats go to the slices and
  the classifier, so holding the bus at zero between their beats adds transitions rather than removing them. This
  is a candidate for the next round (taking the isolation out there), not done in 1.2.

Both levels meet the goal: 15.27 against 15.85 mW (slice) and 21.33 against 21.63 mW (engine). The engine's margin
is 0.30 mW.

Timing after the changes
------------------------

The slice's whole run slice-whole-7 (commit 5060d55, slice-route-4's files) passed at setup +14.4 ps and hold
+8.6 ps; the align stage's shift and pair add is now among its worst paths.

The engine's first whole run, eco-whole-3 on engine-route-8 (commit 87b93e7, engine-route-8's files of f7eee90), failed
``slack``:

.. code-block:: text

   FAIL  slack  35 of 36 items passed
         fail setup/func/SS: -0.005288 ns (at least 0), rdret_data[295] to u_return_router.beat_data[295]$_DFF_P_/D;
         2 of 71821 endpoints miss, by 0.00825 ns in all

The flow's ECO stage had read that path at +8.4 ps (engine-route-8). Flat timing on the same layout, which extracts the layout as sign-off does, read
it at -5.7 ps: the M7 run from the pin arrives at the first buffer with 192 ps of slew and 74 ps of delay, and six
hold buffers (BUFx2) follow it to the register, about 200 ps. At the fast corner the same input still had 68.8 ps
of hold. The buffers were put in at the tree stage, before the port band gave the read-return registers their
lead. The ECO stage now takes the hold buffer next to the register off every read-return input below 25 ps of setup
whose hold at the fast corner keeps 35 ps after it (commit c7d2485): 91 inputs in engine-route-9, after which flat
timing read +13.4 ps on the worst read-return input and sign-off's ``slack`` passed (eco-whole-4).

Engine-route-9 then failed the floorplan check: with the slice 0.324 um wider, the column pitch rounded up to the
pins' 0.144 um step gave channels of 10.008 um against the requirements' 10 um. The pitch now rounds down (commit
80ddc3b, channels 9.864 um), and eco-whole-4 was stopped. Engine-route-10 is the release layout; its ECO stage took
11 hold buffers off, and flat timing passes at +2.7 ps of setup (``wr_data[181]``) and +8.7 ps of hold.

Whole runs at commit 1875e09
----------------------------

Slice-whole-9 (slice-route-4's files) gives SIGNOFF PASS: setup +14.4 ps, hold +8.6 ps, 70.33 mW, 15.27 mW of
standard cells against the goal of 15.85 mW (18.1% below release 1.1), drop 0.54%, mutants 27 of 30 and 19 of 20, lines and branches 99.8%
and 99.0%. A second seed of the drc windows (seed 2, 36 of 180 windows) passed on the same layout.

Eco-whole-5 (engine-route-10 with its supply ECO stage) ends SIGNOFF FAIL with 28 checks passed. Setup +3.9 ps,
hold +12.8 ps, drop 1.52% on VDD and 1.40% on VSS (goal 1.8%), 443.75 mW in all, throughput 2.075, mutants 28 of 30
and 18 of 20, drc 0 on its 292 windows and frozen 18 of 18 pass; it misses two items:

.. code-block:: text

   FAIL  clocks  15 of 16 items passed
         fail port_skew/func/SS/clk: 0.037557 ns (at most 0.0345), u_classifier.pixel_high[127]$_DFFE_PP_/CLK at
         0.6017, mean 0.5641; 2 of 1295 port registers over

The two registers are the heads of scan chains, which sign-off counts as port registers through ``scan_in`` in the
functional mode. Most registers now sit behind clock gates and their gated trees, and the stitch, which picks chain
heads by place, put two chains' heads on such registers, 37.6 ps after the mean at the slow corner. The fix is to
start each chain on a register of the free-running tree, which moves the stitch and needs a new layout.

The engine's standard-cell power is 21.77 mW, over the goal of 21.63 mW, where the first layout of the same RTL
(engine-route-8) read 21.33 mW, and eco-whole-5's 21.77 mW is 14.5% below release 1.1: the goal lies within the spread of one layout to the next. Taking the bus isolation
toward the tile trunk and the classifier back out is the measure with a saving predicted from this breakdown (0.6 to
0.8 mW); it was not made in this round. Both misses stand in ``signoff/pending``, and release 1.2 is not signed off.

A second seed of the engine's drc windows on engine-route-10 (commit 1875e09) was started and stopped after 57 of its
292 windows, so it is not judged.

Second round: return bus, chain heads and port words
----------------------------------------------------

Three changes answer eco-whole-5's two misses:

* Commit ca455c5 takes the AND with the beat's valid off the return bus toward the classifier's decode and the tile
  trunk again (predicted 0.6 to 0.8 mW from the repair buffers' rise in engine-route-8); the broadcast entries keep
  theirs.
* Commit 9db45b7: the chains were not put on gated registers by the stitch's places but by the tree stage's leaf
  order, latest leaf first, and since release 1.2 the latest leaves stand behind clock gates. After that order, the
  tree stage now moves to the front of each chain its flop whose clock lies nearest its clock's mean arrival at both
  corners of the stage.
* Commit f887bf8: each 64-bit lane of a fabric output FIFO word has its own clock gate. Engine-route-11 (the RTL of
  ca455c5 with the chain heads of 9db45b7) routed with the write port's address lane clocked up to 38.9 ps after the
  mean at the slow corner (33 port registers beyond the flow's 30 ps; sign-off allows 34.5 ps): the word's single
  gate drove one tree along the port's edge, whose far end lost 25 ps between the tree stage's estimate (+13.1 ps)
  and the routed wires. Engine-route-11 went no further than the flow.

Engine-route-12 (files of commit 3de9d12) then reads, in the flow: all 24 engine chains on a new head, the worst
1.0 ps from the mean at the tree stage; the routed port registers at -20.3 to +14.5 ps at the slow corner and -14.5
to +6.9 ps at the fast; setup +5.7 ps and hold +13.0 ps after the supply ECO stage. Flat timing (``make flat-timing``)
passes at +6.9 ps of setup (``rdreq_ready`` into the walker's port FIFO) and +8.7 ps of hold, and the port path to
``rdreq_shape[8]`` at +82.9 ps (release 1.1: +0.5 ps). Sign-off's power check alone (``--only power,goals``) reads
20.832 mW of standard cells, 442.81 mW in all:

.. code-block:: text

   engine (mW)                   1.1    route-8  eco-whole-5  route-12
   flop, free-running           6.293    2.087       -         2.085
   flop, gated                  4.146    3.991       -         3.994
   clock buffer, root tree      6.999    6.878       -         6.892
   clock buffer, behind a gate  1.499    1.646       -         1.633
   clock gate                   0.566    0.675       -         0.687
   logic                        1.075    1.025       -         1.107
   repair buffer                4.872    5.028       -         4.433
   standard cells              25.449   21.330    21.770      20.832
   saving                                16.2%     14.5%       18.1%

The repair buffers fell by 0.60 mW against engine-route-8, within the prediction; the other classes stand within
0.1 mW. eco-whole-5's classes were not broken down.

Whole runs at commit cbc90ae
----------------------------

Eco-whole-6 (commit 3de9d12) was stopped after its clocks check, which failed only on the pending row for the chain
heads, with nothing under it:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 3606 s
         fail pending/port_skew/func/SS/clk: nothing fails under the pending row
         rsv_engine_eco:clocks:port_skew/func/SS/clk: remove the row

Commit cbc90ae empties ``signoff/pending``, and both levels ran again on its files:

.. code-block:: text

   SIGNOFF PASS rsv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsv_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. code-block:: text

   figure                          1.1 slice  slice-whole-11   1.1 engine  eco-whole-7
   standard-cell power (mW)           18.656          15.274       25.449       20.832
   power in all (mW)                   73.70           70.33       467.65       442.81
   setup, SS (ps)                      +14.9           +14.4        +17.4         +5.4
   hold, FF (ps)                        +8.9            +8.6         +8.2        +12.9
   static drop, worst rail (%)          0.55            0.54         1.57         1.52
   port registers from the mean (ps)    15.4            10.4         28.7         21.0
   synthesized cells                  37,822          38,714       66,945       66,378
   throughput (pixels per cycle)          -               -        2.075        2.075

Release 1.1's figures are those of slice-whole-6 and eco-whole-2 (files of commit f8c1c96). The engine's setup slack
fell from +17.4 to +5.4 ps: its worst path is now ``rdreq_ready`` into the walker's port FIFO registers, where release
1.1's was a read-return input (``rdret_data[147]``), and flat timing reads the same path at +6.9 ps on the same
layout. The engine's ``drc`` check passes on its 292 windows in eco-whole-7 and with seed 2 on the same layout (run
engine-drc-seed-2, 0 violations); the slice's passes in slice-whole-11 and with seed 2 (slice-whole-9's layout, the
same). The mutant survivors are those of eco-whole-5 (27, 30, 90 and 110 at the engine, 107 at the slice), listed in
the testbench notes. Release 1.2 is signed off on the files of commit cbc90ae.
