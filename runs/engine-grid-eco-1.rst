Engine supply ECO, first layout
===============================

Run ``engine-grid-eco-1`` is ``make gds-grid-eco-rsv_engine`` at commit 14d965d (stage script unchanged up to
commit f8c1c96): the supply ECO of release 1.1, a stage of its own that reads release 1.0's routed engine
(``final.odb`` of engine-route-7, which ``make`` rebuilds bit for bit) and writes ``grid_eco.{odb,def,v,spef,gds}``.
No RTL, constraint, testbench or slice file changes, and no earlier stage reruns.

Cause
-----

Sign-off's drop analysis of engine-whole-4 read 1.99% on VDD at ``u_slice_1`` (78.642, 58.458) and 1.87% on VSS at
``u_slice_3`` (231.426, 59.13), against the engine's 2.0% share. Sign-off draws each slice's current at the middle
of its M6 pins. From there the current runs along the slice's M6 pins to the nearest M7 straps, along M7 to the
nearest M8 strap of its net (up to 12 um away), along M8 to an M9 strap, which is the feed. The VDD drop at
``u_slice_1`` split into 1.23 points on M6, 0.44 on M7, 0.14 on M8 and 0.13 in the vias (engine-route-5). The
middles of ``u_slice_0``/``1`` and ``u_slice_4``/``5`` lie in reserved bands (72 to 80 and 384 to 392 um), that of
``u_slice_2``/``3`` in the middle of the gap 224 to 240 um, 3.9 um from the nearest VDD strap and 5.1 um from the
nearest VSS strap.

Strap plan
----------

The fabric ports' M7 runs cross the south row from their pins to the spine without a jog, since nothing else of
the engine may route over a slice. The stage counts the M7 tracks of each gap over the south row
(``reports/7_grid_eco_straps.txt``); a strap of 0.544 um with its spacing takes 11 tracks:

.. code-block:: text

   gap               tracks  signal  supply  free_run
       8.0-24.0         250       0      74        62
     104.0-120.0        250      48      55        44
     128.0-144.0        250      90      36         3
     152.0-168.0        250     115      32         4
     224.0-240.0        250      89      36         4      <- u_slice_3's middle
     296.0-312.0        250      92      34         9
     344.0-360.0        250      41      55        62

Every gap from 128 to 336 um holds 89 to 115 runs on every second track, so ``u_slice_3`` can take no M7 strap
without moving a pin. The plan therefore has two parts:

* **M7 straps where the runs leave room.** Four more straps of 0.544 um in every gap over a slice, at 9.544 (VDD,
  beside the VSS strap at a band's east edge), 14.95 (VDD), 15.95 (VSS) and 22.5 um (VSS, beside the VDD strap at
  a band's west edge) from the band's west edge, each 1 um inside the slice's north and south edges and placed only
  where no signal shape of M7 lies within its spacing. 104 were placed (24 over ``u_slice_0``, 18 over
  ``u_slice_1``, 22 over ``u_slice_2``, 23 over ``u_slice_4``, 17 over ``u_slice_5``), with 2,288 V6 arrays onto the
  slices' M6 pins and V7 onto the M8 straps they cross. 34 were left out, each meeting five fabric runs, all of
  ``u_slice_3``'s among them. No signal wire had to move.
* **M8 bridges.** Every released M7 strap over a slice is joined to the nearest M9 strap of its net by a 1.6 um M8
  bridge in the middle of each space between released M8 straps, with V7 and V8 arrays; where the M9 strap lies
  over the M7 strap the bridge is a pad. A bridge passes over no M7 strap of the other net, so the two straps at a
  gap's west end bridge away from each other. 2,734 bridges were placed, each at least 1.05 um from every other M8
  shape of the other net. This shortens the M7 leg of ``u_slice_3``'s current from up to 6 um to about 3 um.

M8 and M9 straps themselves are unchanged, and nothing enters a reserved band.

Candidates
----------

Each plan was judged before layout, at commits c1c8543 to 14d965d, by an analysis of our own: OpenROAD's ``analyze_power_grid`` on the DEF with
sign-off's instance power of engine-whole-4, each net fed over its M9 straps. On release 1.0's layout it read 1.99%
and 1.87%, sign-off's figures. The first and third plans were judged on shapes added to the DEF by a scratch
script, which is not kept; the others are layouts of the ECO stage at earlier states of its script.

.. list-table::
   :header-rows: 1

   * - Plan
     - VDD
     - VSS
     - Worst slice
     - Note
   * - release 1.0
     - 1.99%
     - 1.87%
     - ``u_slice_1``, ``u_slice_3``
     -
   * - M7 straps where the runs leave room
     - 1.91%
     - 1.87%
     - ``u_slice_3``
     - the other slices at 1.46% or less
   * - the same, and full M8 straps between the released ones
     - 1.62%
     - 1.66%
     - ``u_slice_3``
     - 1.6 um of M8 over every fabric run ten times; the clock root over the south row 0.6 fF heavier and the
       spine's mean arrival 4.2 ps later; ``rdreq_shape[8]`` 0.8 ps worse in our own timing
   * - the same, with M8 pads only where an M9 strap lies over the M7 strap
     - 1.78%
     - 1.66%
     - ``u_slice_3``
     - the VDD strap nearest ``u_slice_3``'s middle has no M9 strap of its net above it
   * - the same, with bridges taking turns between the two nets
     - 1.69%
     - 1.60%
     - ``u_slice_3``
     -
   * - the same, with bridges in every space (this run)
     - 1.56%
     - 1.57%
     - ``u_slice_3``
     - flow timing unchanged (setup +2.4 ps, hold 11.2 to 11.0 ps)

Result
------

The ECO stage took 1.5 minutes on 8 threads. It checks its own plan and stops on a strap within spacing of a signal
shape, a bridge within 1.0 um of an M8 shape of the other net, a supply shape in a band, or a net in pieces
(``check_power_grid``). Sign-off's ``frozen`` check compares the ECO's DEF with release 1.0's:

.. code-block:: text

   PASS  frozen       18 of 18 items passed
   ports, netlist, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
   layer/M1 .. layer/M5, layer/V1 .. layer/V5: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2 (VDD, VSS)

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (engine-route-7, f03b531)
     - release 1.1 (this run, f8c1c96)
   * - static drop, sign-off
     - 1.99% VDD at ``u_slice_1`` (78.642, 58.458); 1.87% VSS at ``u_slice_3`` (231.426, 59.13) (engine-whole-4)
     - 1.56% VDD at ``u_slice_3`` (231.426, 58.458); 1.57% VSS at ``u_slice_3`` (231.426, 59.13) (eco-whole-2)
   * - static drop, own analysis (``make drop-rsv_engine``)
     - 1.99% VDD, 1.87% VSS
     - 1.56% VDD, 1.57% VSS, both at ``u_slice_3``
   * - setup, sign-off, worst corner
     - +17.6 ps (engine-whole-4)
     - +17.4 ps (eco-whole-2)
   * - hold, sign-off, worst corner
     - +8.4 ps
     - +8.2 ps
   * - port registers from the mean, SS / TT / FF; clock slew at TT
     - 28.7 / 21.6 / 19.3 ps; 35.8 ps
     - 28.7 / 21.6 / 19.3 ps; 35.8 ps
   * - flat timing, func setup and hold (the check as fixed below)
     - +0.8 ps, +8.2 ps
     - +0.5 ps, +7.0 ps
   * - flow timing (the router's extraction), setup and hold
     - +2.4 ps, +11.2 ps
     - +2.4 ps, +11.0 ps
   * - router violations; nets rerouted; cells changed
     - 0
     - 0 (no routing step; sign-off ``routing`` and our route check clean); 2 supply nets; 0
   * - M7 kept free (level figures)
     - 34.33%, 0 shapes in a band
     - 34.33%, 0 shapes in a band
   * - DRC (default draw, 292 of 1,457 windows)
     - 0
     - 0 (eco-whole-1 and eco-whole-2)

The setup path that moved most is ``rdreq_shape[8]``: 0.3 ps less in our own timing, because the bridges over the
south row add 0.6 fF to the clock root's M7 run and the whole tree arrives 2.7 ps later at the slow corner.
Full M8 straps had put 4.2 ps on the tree; the bridges cross the fabric runs only between a strap and its M9.

Sign-off
--------

The slice's whole run ``slice-whole-5`` (``signoff run signoff/rsv_slice.toml -j 5 --record``, started at commit
6ea62e3, whose sign-off inputs equal those of f8c1c96, 47 minutes) gave SIGNOFF PASS with the figures of
slice-whole-4 and the new ``turn`` run among its 14 bench runs.

The first whole run of the ECO's configuration, ``eco-whole-1`` (f8c1c96, ``-j 10 --record``, 116 minutes), found
no slice run to read. Eight minutes into it a dry run of ``make signoff`` (``make -n``) ran the target's recipe,
because a recipe that calls make runs under ``-n`` too, and the slice's sign-off run that it started emptied
``build/signoff/rsv_slice``. The ECO run therefore counted no power in the slices (25.4 mW in all, drop 0.74%) and
failed ``levels``:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail rsv_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  drc          3 of 3 items passed, 6878 s
           note: the deck ran on 292 of the die's 1457 windows; --seed draws others
   SIGNOFF FAIL rsv_engine_eco (not signed off): 29 passed; failed: levels

Every other check passed, ``drc`` among them, on the same GDS as the final run. The recipe now stops at once under
``-n``. The slice's run was repeated as ``slice-whole-6`` (same files, ``-j 4``, 59 minutes, SIGNOFF PASS, its
figures within 2% of the record), and the ECO's as ``eco-whole-2`` (f8c1c96, ``-j 14 --record``, 83 minutes):

.. code-block:: text

   PASS  lock, size, structure, placement, design, bench (16 of 16), grid, macros, crossings, equiv, coverage, rtl,
         parasitics, electrical, slack (36 of 36), corners, frozen (18 of 18), mutants, routing, lvs,
         gatesim (24 of 24), power, exceptions, clocks, constrained, sdc, ir, drc, levels, goals
   ir drop/VDD pass 1.5609 % (at most 2), 10.9 mV at u_slice_3 (231.426, 58.458)
   ir drop/VSS pass 1.573 % (at most 2), 11 mV at u_slice_3 (231.426, 59.13)
   goals ir_drop_pct 1.573 (at most 1.8); bench_pixels_per_cycle 2.075 (at least 2); die_area_um2 1.4285e+05
   power note: each rsv_slice counts with the 73.7 mW of its own run (467.6 mW in all)
   levels rsv_slice build/signoff/rsv_slice/report.json says PASS
   drc note: the deck ran on 292 of the die's 1457 windows; --seed draws others
   SIGNOFF PASS rsv_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Flat timing against sign-off
----------------------------

On release 1.0's layout (engine-route-7, commit f03b531) the flat timing check of commit c1c8543 read the splitter path
``g_column[0].u_column.g_splitter[1].second`` to ``slice_data[243]`` at +2.4 ps and the walker's read pointer to
``rdreq_shape[8]`` at +0.3 ps, while sign-off read the engine's worst setup at +17.6 ps. Both readings of each path
were reproduced in our own sessions at commit c1c8543 and one setting was changed at a time; "fixed" is the check of
commits 7f02878 and ce62ef1, and the sign-off column is engine-whole-4 (30b83f4) and slice-whole-4 (c47e76f):

.. list-table::
   :header-rows: 1

   * - Path, func, slow corner
     - flat check as in release 1.0
     - flat check, fixed
     - sign-off
   * - splitter ``second`` to ``slice_data[243]``
     - +2.42 ps
     - +17.59 ps
     - +17.94 ps
   * - slice ``u_mac.weights[25]`` to ``products[311]``
     - +9.90 ps
     - +22.67 ps
     - +22.60 ps
   * - read pointer to ``rdreq_shape[8]``
     - +0.28 ps
     - +0.77 ps
     - +41.22 ps

* **Parasitics (15.2 ps of the splitter path).** The check read the router's own SPEF, which puts more
  capacitance on long nets (``rebuffer3881/Y``: 20.37 fF against 18.68 fF). Sign-off extracts afresh with
  OpenROAD, and our OpenROAD extraction of the final DEF equals its SPEF byte for byte but for the date. The check
  now extracts both levels that way (commit 7f02878 and, for the make rule, ce62ef1).
* **Joint inputs (6.3 ps on the slice path).** The router's timer takes inputs of one gate that carry one signal as
  switching together (``OA33x2`` with two inputs on one net), which Liberty's tables do not model and sign-off
  does not read. The check turns that off.
* **Port path (40.5 ps).** The data arrives at the same time on both sides. The output's budget counts from a
  reference register's clock, whose arrival is 475.4 ps early, 512.3 ps at its mean and 549.1 ps late. Sign-off's
  timer takes the late arrival for this setup check and gives no credit for the shared tree; our check takes the
  early arrival with 32.1 ps of that credit, close to the mean that the budgets count from (+4.2 ps from the mean
  exactly). We hold that sign-off's reading is the optimistic one. Its slack check passes either way, so no
  ``tool:`` row can stand under it; the README lists the path, and flat timing is the check that holds it.

The 0.35 ps left on the splitter path was not traced. The fixed check was compared path by path at the slow corner
of the function mode only.

Not checked
-----------

* DRC on the windows that the default seed does not draw; no second draw was run on this layout.
* The drop with the slices' current spread over their M6 pins rather than drawn at one point; sign-off draws it at
  one point, and so does our analysis.
