Engine, second route
====================

Run ``engine-route-2`` took the engine of commit 52d4b07 (RTL of commit 0ab2328) from a clean build folder to
GDS. It answers the first whole sign-off run's static drop of 3.35% on VDD and 3.42% on VSS, against 2.0%.

Upper mesh
----------

The drop ran along each slice's M6 supply pins to the nearest M7 strap, along M7 to an M8 strap and along M8
to an M9 strap, whose pins feed the engine. The floorplan's grid has one M8 and one M9 strap of each net every
24 um. Denser M8 and M9 straps in that grid moved the placement (the global placer's routing estimate reads
supply shapes), and two such layouts missed setup by 64 and 68 ps. The new straps are therefore added at the
start of global routing, where they change no signal route, since signals stop at M7:

.. list-table::
   :header-rows: 1

   * - Layer
     - Floorplan grid
     - Added
     - Straps added (VDD, VSS)
   * - M8
     - 1.6 um, one a net every 24 um
     - 2.0 um, a second one a net 6 um from the first
     - 12, 13
   * - M9 (supply pins)
     - 1.6 um, one a net every 24 um
     - 1.6 um, two more a net, one a net every 8 um
     - 37, 38

The grid generator dropped any new strap that stood 2.0 um or less from another supply shape (seen with
2.0 um M9 straps), so the offsets leave at least 2.4 um, and the stage stops if a net gets fewer straps than
asked. Placement, the clock tree and global routing came out as in ``engine-route-1``: -39.1 ps at global
route, 73 overflowed edges left against 100 allowed.

ECO rounds
----------

The M8 straps over M7 signal wires add coupling, and the ECO stage's first round, which judges the nets it
changes by their global routes, ended its repair at -3.9 ps and read -14.0 ps once its 2,624 nets were routed
and extracted. The worst path ran through hold buffers that the round had just put in:

.. code-block:: text

   slack  depth  start                                  end
   -14.3  6      u_return_router.beat_data[106]/QN      g_column[2].u_column.beat_data[106]/D

Later rounds now repair setup alone on the extracted layout and reroute what they changed. The second round
rerouted 15 nets and reached -5.6 ps; the third changed 2 nets and nothing more.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow's own extraction)
     - engine-route-1
     - engine-route-2
   * - router violations
     - 0
     - 0 (every ECO round)
   * - func setup, slow
     - -3.5 ps (TNS -5.2 ps)
     - -5.5 ps (TNS -14.1 ps)
   * - shift setup, slow
     - +13.2 ps
     - +7.6 ps
   * - hold, fast
     - +11.7 ps
     - +10.6 ps
   * - flat timing, func setup, slow
     - -6.8 ps (placed layout of engine-route-1)
     - -4.5 ps, 5 endpoints
   * - flat timing, shift setup and hold
     - -2.8 ps, +9.1 ps
     - +7.9 ps, +9.1 ps

The paths left are the scan output of slice 4's chain 1 to ``scan_out[33]`` in func mode (a scan output,
still in that mode, against its nominal 100 ps budget), which repair can't shorten past seven large buffers,
and ``wr_ready`` into the write port's lane registers, whose fanout covers every lane. The flow's extraction
and sign-off's have differed by up to 7 ps either way on this engine, so these stand in ``signoff/pending``
with the sign-off run's own figures.
