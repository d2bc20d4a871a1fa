Engine, third route: the fabric ports' FIFO
===========================================

Run ``engine-route-3`` took the engine of commit fbadeef with the RTL change of commit b56f2f0 (uncommitted at the
time, identical to that commit) from synthesis to global routing. It answers the one setup miss of run
``engine-whole-2``: ``wr_ready`` to a write lane's register at -2.6 ps.

Cause and change
----------------

``wr_ready`` crossed 121 um of M7 and then steered the enable of every one of the write port's 305 data registers.
A ready input cannot be registered in one flop on its way in (see the specification's RTL freeze section), so the
write stream and the read request now leave through a two-word FIFO whose data words are written only while
free. The ready meets the FIFO's count, valid, source-ready and finished-tile registers and one read-pointer copy
for each 64-bit lane, and the port shows the word under the read pointer through a multiplexer.

The engine bench passed 16 of 16 runs on the new RTL, with the workload's 2.075 pixels per cycle unchanged
(``signoff run --only lock,design,bench``).

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - engine-route-2
     - engine-route-3
   * - Synthesis estimate
     - -8 ps
     - -87 ps, a read pointer through the multiplexer to ``wr_addr[0]``
   * - Placement, slow setup
     - -41.3 ps
     - +12.8 ps
   * - Clock tree, slow setup
     - -71.0 ps
     - +7.9 ps
   * - Global route, overflowed edges after repair
     - 73
     - 233 (100 allowed)

Synthesis's estimate of the output paths did not hold: placed, every port path met. Global routing failed on the
repair's 6,345 hold buffers, which filled the spine round x = 180 to 210 um. The next runs look for their cause.
