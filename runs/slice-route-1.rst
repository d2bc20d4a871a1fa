Slice, first route to GDS
=========================

Run ``slice-route-1``: the slice from synthesis to GDS with the flow of commit 7e25cbe, on 8 threads, followed by the
sign-off command's timing, layout and deck groups (``--only`` runs, one at a time).

The first detailed route left six M4 spacing faults that no reroute removed. Each sat at the lowest pin of an upper
bank (``rd_out[0]``, 0.048 um above the macro's edge) against the bank below, because the banks of a column touched.
The floorplan now leaves 2.16 um between stacked banks, which moves the columns 6.48 um down and keeps the pins, the
north edge and the orientations. The route after that was clean.

Two sign-off items failed on the way and were fixed in the flow. The parasitics check found 237 nets with partial
parasitics, where a buffer and its output net had the same name. The electrical check found ``cfg_valid``,
``pix_ready`` and ``tile_valid`` with no buffer at the port. The tree stage now renames such nets and keeps a
don't-touch buffer on each input.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - Routed (sign-off)
   * - setup slack, slow corner
     - +12.3 ps (ideal clocks)
     - +16.8 ps
   * - hold slack, fast corner
     - -6.1 ps (ideal clocks)
     - +7.5 ps
   * - clock skew, port skew, clock-pin slew
     - -
     - 26 ps, 9.0 ps (limit 30), 26.9 ps (limit 60)
   * - utilization
     - 62.9%
     - 65.5%
   * - router violations, DRC markers
     - -
     - 0, 0 (17,976 in rules that stock blocks also break)

Excerpt of the sign-off verdicts::

    PASS  corners parasitics slack clocks electrical sdc constrained exceptions
    PASS  placement macros grid routing     N/A antenna (the kit has no antenna rules)
    PASS  drc lvs

What is unchecked: function, power, drop, equivalence and the rtl and structure checks were not run on this layout.
Utilization ends 2.5 points above the 63% target after the tree, hold and repair buffers; the floorplan is sized
for 63% at placement.
