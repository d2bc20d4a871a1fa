Engine, sixth route
===================

Run ``engine-route-6`` is commit fddae7d: the fabric ports' FIFO, the slices level with the spine, the fabric input
registers moved up the clock tree, and the M7 grid of engine-route-2 (two pairs of straps in each gap). It is the
layout of the closure runs ``engine-whole-3`` and ``slice-whole-3``. Three runs led to it, each from the floorplan:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers at global route
     - Overflowed edges
     - Result
   * - 6a
     - two pairs of M7 straps again
     - 6,162
     - 116 (100 allowed)
     - stopped at global route
   * - 6b (second work tree)
     - three pairs kept, pins spread over 256 um
     - 6,195
     - 210
     - stopped at global route
   * - 6c, 6d (second work tree)
     - input registers climbing up to three buffers; 6d also at a hold margin of 5 ps
     - 6,162; 6d 6,689
     - 116; 6d 1,582
     - stopped at global route
   * - 6 (commit fddae7d)
     - 6c, with 150 edges allowed and up to three detailed-route calls
     - 6,162
     - 116
     - GDS, no violation

The input registers climbed only one buffer in 6c, as in 6a: one step already took them to the target ahead of the
mean or the next one past the 17 ps lead, so 6a and 6c are the same layout. The fabric inputs still took about 1,500
hold buffers; their hold counts from the mean arrival, and the 5% derate on about 300 ps of tree takes some 30 ps
from it whatever the registers' place in the tree.

The overflow is the same every time: single tracks in the spine between x = 180 and 220 um, where the east-west
traffic of the west column and the classifier passes the fabric end. engine-route-5 had shown that a second call of
the detailed router clears the violations there, so global routing now lets 150 edges through and detailed
routing makes up to three calls. Here the first call left 817 violations and the second none.

Results
-------

.. code-block:: text

   detailed route: call 1, 817 violations left
   detailed route: call 2, 0 violations left
   6_final  func  slow setup worst  1.7  total 0.0 (ps)   fast hold worst 12.1
   6_final  shift slow setup worst 189.1                   fast hold worst 12.1
   ROUTE CHECK PASS (0 router violations in the route and ECO reports)

A partial sign-off run (``--only slack``) on this layout read setup +5.8 ps and hold +12.0 ps, so the pending rows
for the engine's slack and the flow's slack went. Flat timing of the engine with its six slices passes: func setup
+1.7 ps and hold +9.1 ps, shift setup +189.1 ps. Our own drop analysis of this layout reads 1.99% on VDD and
1.87% on VSS, as for engine-route-2, whose grid it has.

Each fabric input, read from the final DEF by ``scripts/port_sinks.tcl`` past buffers and inverters:

.. code-block:: text

   port          sinks  flops  farthest (um)
   wr_ready          9      0  140.8    the port FIFO's handshake registers' logic
   rdreq_ready       5      0  129.7
   rdret_valid       1      0  123.9    one gate in front of the beat's valid register
   rdret_tag[*], rdret_data[*]: 520 ports, each one register

Before the FIFO, ``wr_ready`` met 12 gates of the lane multiplexers spread over 177 um.
