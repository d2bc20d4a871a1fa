Integration notes
=================

``rsv_engine`` is a hard block of 463.752 x 309.150 um (143,369 um2) with its origin at the south-west corner. Six
slices stand in two rows of three, the north row upright (R0) and the south row mirrored (MX), and the spine between
them runs east to west from y = 119.880 to 189.270 um. Signals are routed on M2 to M7, and M8 and M9 carry power
alone. The ports and their protocols are specified in the interface note (Fisher-RSV interface). Positions and
widths below are read from the routed DEF of run engine-route-18 (commit e3ef941, with its supply ECO stage) and
from the engine's floorplan, pin and power settings of that commit, which are those of release 1.3.

Placement
---------

The block is laid out for R0, with the fabric ports facing south and the register port facing west. The whole
outline is blocked from M1 to M9 for the top, except the reserved bands on M7 (below).

* The engine's M7 tracks are at x = 0.016 + 0.064 n um from its west edge, and its south pins sit on them. The
  engine must be placed so that these tracks fall on the top's own M7 tracks, which also puts the top's buses on
  the tracks that the bands were counted in.
* The fabric ports take the middle 240 um of the south edge. The fabric's registers on the top's side should sit
  close to that stretch, because every fabric signal already crosses the south slice row on M7 (about 120 um)
  inside the engine.

Pins
----

The 894 south pins are 0.032 x 0.256 um on M7, each on a track and outside the bands. The 223 west pins are
0.288 x 0.024 um on M4, on the spine's stretch of the west edge. Within a group the ports are in the order listed,
west to east or north to south. A bus given with its bit range has its highest bit first, and a bus named whole
(such as ``rdreq_addr``) its lowest bit first.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge, layer
     - Span (um)
     - Ports
   * - lane 0
     - south, M7
     - x 111.952 to 161.744
     - ``rdret_data[63:0]``, ``wr_data[63:0]``, ``rdret_data[319:256]``
   * - lane 1
     - south, M7
     - x 161.872 to 211.600
     - ``rdret_data[127:64]``, ``wr_data[127:64]``, ``rdret_data[383:320]``
   * - control
     - south, M7
     - x 211.728 to 252.048
     - ``rdreq_valid``, ``rdreq_ready``, ``rdreq_addr``, ``rdreq_shape``, ``rdreq_tag``, ``clk`` (x 232.976),
       ``rst_n`` (x 233.104), ``rdret_valid``, ``rdret_ready``, ``rdret_tag``, ``wr_valid``, ``wr_ready``,
       ``wr_sop``, ``wr_eop``, ``wr_addr``
   * - lane 2
     - south, M7
     - x 252.176 to 301.904
     - ``rdret_data[191:128]``, ``wr_data[191:128]``, ``rdret_data[447:384]``
   * - lane 3
     - south, M7
     - x 302.032 to 351.760
     - ``rdret_data[255:192]``, ``wr_data[255:192]``, ``rdret_data[511:448]``
   * - north slices' scan
     - west, M4
     - y 188.172 to 174.780
     - ``scan_in`` and ``scan_out`` bits 7:0, 23:16 and 39:32
   * - register port
     - west, M4
     - y 174.492 to 152.892
     - ``clk_reg`` (y 174.492), ``rst_reg_n``, ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_rdata``
   * - test
     - west, M4
     - y 152.604 to 134.700
     - ``scan_en``, ``test_mode``, ``scan_in[78:48]``, ``scan_out[78:48]``
   * - south slices' scan
     - west, M4
     - y 134.412 to 121.020
     - ``scan_in`` and ``scan_out`` bits 15:8, 31:24 and 47:40

The lanes follow the data. Write pixel k and read-return fragments k and k + 4 use lane k, so the top can keep
each lane's wiring together. Every port is timed with a ``BUFx2_ASAP7_75t_R`` driving it and a load of 5 fF, and
the top must drive and load the pins no worse than that.

Reserved M7 bands
-----------------

A third of the M7 tracks over the outline is kept for the render back-ends' colour buses. Band k (k = 0 to 19)
covers x = 24k to min(24k + 8, 463.752) um over the full height of the die. The engine puts no wire or via
of its own there, supply included, on M7, V6 or V7.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - first band
     - x 0 to 8 um, at the die's west edge
   * - width, pitch
     - 8 um, 24 um
   * - bands
     - 20, the last one cut to 7.752 um by the east edge (456.000 to 463.752 um)
   * - height
     - y 0 to 309.150 um
   * - layers kept free
     - M7, V6, V7
   * - M7 tracks in the bands
     - 2,496 of 7,246 (34.4%)

The track share is counted on the placed and routed layouts of engine-route-18. The engine's M6 and its M8
supply straps run east to west under and over every band, so the top's buses must stay on M7 across the outline
and put no V6 or V7 inside it.

Supply
------

The engine's supply pins are its M9 straps. They run north to south over the full height, and each is a pin shape
of VDD or VSS.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VSS centres (um)
     - VDD centres (um)
   * - M9 (pins)
     - north-south
     - 1.6
     - x = 4 + 8k, 4 to 460 (58 straps)
     - x = 8k, 16 to 456 (56 straps)
   * - M8
     - east-west
     - 1.6, 2.0
     - y = 6.0 + 24k (1.6 um), 17.5 + 24k (2.0 um)
     - y = 12.0 + 24k (1.6 um), 23.5 + 24k (2.0 um)
   * - M7
     - north-south, between the bands
     - 0.544
     - x = 8.600 + 24k, 20.500 + 24k
     - x = 11.544 + 24k, 23.444 + 24k
   * - M7, release 1.1, over the slices only
     - north-south, between the bands
     - 0.544
     - x = 15.950 + 24k, 22.500 + 24k
     - x = 9.544 + 24k, 14.950 + 24k
   * - M8 bridges, release 1.1, over the slices only
     - east-west, from an M7 strap to the nearest M9 strap of its net
     - 1.6
     - in the spaces between the M8 straps
     - in the spaces between the M8 straps

From x = 12 um eastwards the M9 straps alternate VSS and VDD every 4 um, with 2.4 um between neighbours. The
straps of the floorplan's grid (VSS at 4 + 24k, VDD at 16 + 24k) reach 0.009 um past the north and south edges in
the routed DEF, which matters only where the top abuts the engine.

Release 1.1's M7 straps stand 1 um inside each slice's north and south edges, and only where no fabric run lies
within their spacing: none over ``u_slice_3``, and over ``u_slice_1`` and ``u_slice_5`` only outside the fabric
span. Their exact places are in ``build/rsv_engine/reports/7_grid_eco_straps.txt`` and the hand-off GDS. Nothing of
the ECO enters a band, and M9 is unchanged.

* The top feeds the straps from above through V9, from its bumps or its own straps on the pad layer, or continues
  them past the north and south edges on M9 with the same positions and nets. No other M9 of the top may cross the
  outline.
* Every strap must be connected. The sign-off drop analysis feeds each net over all of its M9 pins, and gave
  1.52% on VDD and 1.40% on VSS in eco-whole-11 (release 1.4's layout, commit e3ef941) against the
  engine's limit of 2.0%. The slices' own 1.0% takes the rest of
  the 3% per rail, so the top's drop up to the straps is not part of this budget.
* The engine drew 438.7 mW on the reference workload at the typical corner in eco-whole-11 (70.0 mW in
  each slice, from slice-whole-13 on the same slice layout), about 0.63 A at 0.7 V.

Clocks
------

``clk`` enters on the south edge in the control group, and ``clk_reg`` on the west edge beside the register port.
The two are asynchronous, and the only crossings are the register port's Gray-coded FIFOs and the reset
synchronisers (Fisher-RSV specification, Clocks, resets and modes).

.. list-table:: Clock arrival at the registers, from the clock pin, engine-route-18 (commit e3ef941), final stage
   :header-rows: 1

   * - Clock
     - Corner
     - Arrival (ps)
     - Mean (ps)
     - Registers
   * - ``clk``
     - slow
     - 555.9 to 606.4
     - 579.1
     - 44,196 in the spine
   * - ``clk``
     - fast
     - 326.2 to 361.6
     - 344.6
     - 44,196 in the spine
   * - ``clk_reg``
     - slow
     - 239.7 to 244.0
     - 241.0
     - 233
   * - ``clk_reg``
     - fast
     - 146.7 to 150.2
     - 148.2
     - 233

The slices' clock pins are reached at 331.4 to 369.0 ps at the slow corner, and their registers, by the slice's own
timing view, stand within -18.3 to +23.1 ps of the spine's mean there and -37.9 to +15.5 ps at the fast corner; the
east column (``u_slice_4``, ``u_slice_5``) is the late one, and ``u_slice_1`` and ``u_slice_3`` the early ones at the
fast corner. The registers on port paths, the scan-chain heads included, stand from 23.2 ps ahead of the mean to
26.5 ps after it at the slow corner, and within 18.4 ps at the fast corner. The fabric input registers stand early on
leaves of their own (Fisher-RSV specification, Clock trees). The worst register clock slew is 46.5 ps at the slow
corner. These figures come from the flow's own extraction, after the supply ECO, which moves the spine's mean
arrival to 580.3 ps at the slow corner and 345.1 ps at the fast. Sign-off's clocks check of the ECO's layout reads
the port registers within 25.7 ps of the mean, and 35.6 ps of slew at the typical corner (run eco-whole-11).

The port budgets count from a register near the mean arrival of the port's clock. The top should therefore time the
engine with its mean latency as the insertion delay (579.0 ps on ``clk`` at the slow corner in eco-whole-11), and
its own fabric
registers must be clocked at that time for the budgets below to hold. Hold counts from zero on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``rdret_valid``, ``rdret_data``, ``rdret_tag``
     - ``clk``
     - arrive 280 ps after the clock
   * - ``rdreq_ready``, ``wr_ready``
     - ``clk``
     - arrive 310 ps after the clock
   * - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_shape``, ``rdreq_tag``, ``rdret_ready``, ``wr_valid``, ``wr_sop``,
       ``wr_eop``, ``wr_addr``, ``wr_data``
     - ``clk``
     - required 310 ps before the next edge
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - 2.5 ns each way
   * - ``scan_in``, ``scan_out``
     - ``clk`` (``clk_reg`` for chain 78)
     - 2.5 ns each way, in shift

``wr_ready`` and ``rdreq_ready`` meet only their port FIFO's handshake registers, and the write stream's and read
request's outputs come from that FIFO's read multiplexer rather than straight from a register.

Resets
------

``rst_n`` resets the core and ``rst_reg_n`` the register port. Both are asynchronous and active low, each is
synchronised into both clock domains, and both clocks must run while either is asserted. The effects are specified
in the interface note (Fisher-RSV interface, Clocks and resets, and Resets of the register port).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk_reg`` cycles (20 ns, 29 ``clk`` cycles)
     - clears the core and every slice, filter sets included. The frame in progress is lost.
   * - ``rst_reg_n`` alone
     - 4 ``clk_reg`` cycles
     - clears the register port and both FIFOs. The core and its frame go on.
   * - both
     - 4 ``clk_reg`` cycles, overlapping for at least that long
     - both of the above

* ``rst_n`` must be asserted together with the reset of the fabric channels that the engine is attached to. No
  return may arrive for a request issued before it, and a write frame in progress is dropped on both sides.
* The register host must lower ``reg_req`` while ``rst_reg_n`` is low. An access cut by ``rst_n`` alone is
  acknowledged once after the reset, with read data zero, and is not executed.
* At power-up both resets are asserted with both clocks running. The interface fixes no order for their release.
* From the fourth rising ``clk`` edge after ``rst_n`` falls until it rises, ``rdreq_valid``, ``rdret_ready`` and
  ``wr_valid`` are low.
* With ``test_mode`` high the reset synchronisers' outputs are held inactive, so neither reset disturbs a shift.

Scan
----

There are 79 chains, and ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. Every chain stays inside its
partition and holds at most 1,500 flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Partition
     - Clock
     - Flops a chain
     - Run, commit
   * - 0 to 47
     - slice s holds chains 8s to 8s + 7
     - ``clk``
     - 1,206 to 1,207
     - slice-route-6, 4c7e5fd
   * - 48 to 77
     - engine
     - ``clk``
     - 1,473 to 1,474
     - engine-route-18, e3ef941
   * - 78
     - engine
     - ``clk_reg``
     - 233
     - engine-route-18, e3ef941

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``clk_reg``
   * - func
     - 0
     - 0
     - 690 ps
     - 5 ns
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns

* The scan outputs carry meaning only in shift mode. In func each shows the last flop of its chain, and the engine's
  constraints time no setup to it, so the top must never sample a scan output in func.
* Only func and shift are timed. A capture cycle (``test_mode`` high, ``scan_en`` low) is not constrained.
* Chains contain inversions. The chain table that the clock-tree stage writes (``scan_chains_cts.txt`` in the
  engine's build folder) gives every flop's position and whether it holds ``scan_in`` inverted.
* Every chain flushes at gate level through the final netlists, 79 of 79 in the engine with its slices
  (``make scan-flush-rsv_engine`` on engine-route-18, commit e3ef941).

Restricted cell list
--------------------

Both levels are built only from restricted views of the ASAP7 kit, and a top that places cells over or beside the
engine under the same rule can use them too. The requirements set the list from yield data. ``make lib`` runs
``scripts/restrict_cells.py`` on the installed kit and writes the views into ``build/lib``: Liberty files at SS, TT
and FF for each family and flavour (R, L, SL, SRAM), one LEF for each flavour, ``offlist.txt`` (each removed cell
with the rule that removed it), ``dont_use.txt`` (the names alone), ``cells.tsv`` and ``manifest.json``.

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells removed (all flavours)
   * - logic cells with a drive below x1 (the ``xp`` suffix)
     - 244
   * - AOI and OAI cells with a three-input group
     - 80, every one of them also below x1
   * - SLVT flops, latches and clock gates
     - 33

The script removes 277 of the kit's 848 cells and keeps 571. Fill, decap, tap and tie cells are kept whatever
their drive suffix. The three SLVT sequential libraries are left with no cell and are not written.

A top can read the views directly, or pass ``dont_use.txt`` to its synthesis and repair, and then check its netlist
with the census:

.. code-block:: text

   python3 scripts/census.py --top NAME --netlist FILE --views build/lib --block rsv_engine --out FILE

The census of the final layouts at commit 52d4b07 found no off-list cell among the slice's 91,027 instances or the
engine's 209,603, and an SLVT share of 6.6% and 7.0% of the logic cells against the limit of 25%.

Hand-off views
--------------

``make handoff`` collects every view that the top takes into ``build/handoff`` and writes ``manifest.json`` beside
them. The manifest lists each file with its size, SHA-256 and the layout stage that wrote it (the stage's name and
content sum from its stamp), the commit with any modified files, and the result of each check below. The target
first makes the layouts (``gds-rsv_slice``, ``views-rsv_slice`` and ``gds-rsv_engine``), which rerun nothing when
their inputs are unchanged. It then makes the engine's views, runs both equivalence proofs and the checks, and
fails when a view is missing, when a check fails or leaves no result, or when a proof was made on another netlist.
It runs at the end of ``make signoff``, after the layouts and proofs, and outside CI, because CI stops at the
engine's final stage and makes no GDS.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff``
     - Made by
   * - GDS
     - ``rsv_engine/rsv_engine.gds``, ``rsv_slice/rsv_slice.gds``
     - each level's GDS stage. The engine's holds the six slices' GDS merged in.
   * - abstract
     - ``rsv_engine/rsv_engine.lef``, ``rsv_slice/rsv_slice.lef``
     - ``write_abstract_lef`` on the routed database, in the slow session of the views stage
   * - timing views
     - ``LEVEL/LEVEL_{slow,typical,fast}.lib``
     - ``write_timing_model``, one session a corner with that corner's libraries alone, in function mode
   * - parasitics
     - ``LEVEL/LEVEL_{slow,typical,fast}.spef``
     - the extraction of each views session
   * - netlists
     - ``LEVEL/LEVEL.v``, ``rsv_engine/rsv_engine_pg.v``
     - the final stage (no supply pins, fill and taps left out); the engine's slow views session, with supply pins
   * - constraints
     - ``LEVEL/sdc/LEVEL.{func,shift,shared}.sdc``
     - copied from ``constraints/``. Each mode file sources the shared file from its own folder, and the shared
       file sources the sign-off command's SDC helper from its installation.
   * - restricted library
     - ``lib/``
     - ``make lib``: the views, ``offlist.txt``, ``dont_use.txt``, ``cells.tsv``, ``manifest.json`` and the
       cell-list script itself (``restrict_cells.py``)
   * - census
     - ``census/rsv_slice.txt``, ``census/rsv_engine.txt``, ``census/rsv_engine_flat.txt``
     - ``make census-LEVEL`` on each final netlist, and the engine counted with its six slices' own cells from
       both routed DEFs (``scripts/census.py --block-def rsv_slice=DEF``)

* The engine's abstract blocks M1 to M9 over the whole outline, except M7 over the reserved bands, which is left
  open. The bands are written as gaps in the M7 obstruction, not as a keep-out of their own. Signal pins are on M7
  (south) and M4 (west) as placed, and the M9 straps are the VDD and VSS pins. The slice's abstract blocks M1 to M6.
* The timing views are written from copies of the SDC files without their ``set_driving_cell`` lines, since the
  model would otherwise count the port's BUFx2 into every arc. Their delay arcs carry no on-chip variation, while
  their setup and hold arcs do, so the top must derate the block's cells by 5% early and late, as the level's own
  SDC does. They hold no clock uncertainty, and they leave out path exceptions given with ``-through`` or ``-to``.
* The top times the views with its clocks propagated. The clock tree inside the block is in the view's arcs.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Entry
     - Fails when
   * - abstract against the routed DEF: size, and every pin's name, direction, use, layer and shapes; at the
       engine, no M7 shape of the abstract in a band
     - ``scripts/check_views.py lef``
     - a figure differs by more than 0.5 nm, or a pin is missing on either side
   * - timing views against the flat timing of a few ports at each corner (``HANDOFF_PORTS_LEVEL``)
     - ``flow/common/port_paths.tcl``, ``flow/common/model_paths.tcl``, ``scripts/check_views.py liberty``
     - the view reads more than 2 ps better or 10 ps worse than the routed database
   * - netlist against the RTL
     - ``make equiv-LEVEL``; the manifest compares the proven netlist's sum with the handed-off one
     - the proof fails or ends undecided, or it was made on another netlist
   * - census of each level and of the engine with its slices
     - ``scripts/census.py``
     - an off-list cell, a cell in no view, or SLVT above 25%

Each port is timed twice. It is timed flat on the routed database with the handed-off SPEF and the views' SDC
copies, and then through the timing view alone, as one instance in a wrapper whose clocks have the periods of the
flat run. Inputs are compared on setup and hold, and outputs on clock to output, rising and falling apart, each
against the worst of its 50 worst paths with the clock uncertainty and reconvergence credit taken off. Every check
has cases in ``tests/test_views.sh``, which fail on a moved pin, a pin on another layer, a wrong size, a blockage in
a band, a view 5 ps optimistic or 12 ps pessimistic, a missing path and a report cut short.

The tolerance is one-sided. Inputs meet the tables at their first point (no driver and an ideal clock slew), so the
view matches the flat figure there to 0.01 ps, and outputs lose under 1 ps to the tables' interpolation in load. A
view that reads better than the layout would hide a miss at the top, so it is allowed only 2 ps. A view that reads
worse only costs the top margin, and the view is tighter wherever an exception is left out, so it is allowed 10 ps,
half the clock uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports timed
     - View against flat, all corners
   * - ``rsv_engine``
     - ``rdret_data[0]``, ``wr_ready``, ``reg_wdata[0]`` (``clk_reg``), ``wr_data[0]``, ``reg_rdata[0]`` (``clk_reg``)
     - equal to 0.64 ps worse
   * - ``rsv_slice``
     - ``tile_data[0]``, ``pix_ready``, ``pix_data[0]``, ``tile_ready``
     - equal to 1.52 ps worse

The figures come from ``make handoff`` on release 1.4's layouts (files of commit e3ef941): engine-route-18 with its
supply ECO stage and slice-route-6, whose netlists were proved first. Every check passed: both abstracts (1,133 pins
and 2,669 pin shapes at the engine, 590 and 634 at the slice), every timing view, both proofs and the three censuses.
The engine with its slices holds 777,372 instances, none off the list and none in no view, with 7.2% SLVT among all
instances and 8.1% among the logic cells. The folder holds 94 files (1,400 MB). The view's largest pessimism is
``pix_ready``'s rising setup at the slow corner, 1.52 ps.
