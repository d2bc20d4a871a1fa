Integration notes
=================

These notes are for the chip team that places ``rsv_engine`` in the GPU top. The ports and their protocols are
specified in the interface note (Fisher-RSV interface). The figures of the layout are those of the README's targets
table, with the run that made each.

Hand-off views
--------------

The slice's views come from its routed layout: ``make gds-rsv_slice views-rsv_slice`` writes
``build/rsv_slice/final.gds``, ``final.def``, ``final.v``, ``rsv_slice.lef`` and ``rsv_slice_{slow,typical,fast}.lib``
with their SPEF files, each timing view written in its own session with one corner loaded. The engine is placed but
not yet routed, so its GDS, abstract, timing views and SPEF do not exist yet. The constraints are in
``constraints/``, one file per level and mode.

Placement in the GPU top
------------------------

* The fabric ports (read request, read return and write stream) and ``clk`` and ``rst_n`` are on the south edge, on
  M7 outside the reserved bands. The register port, ``clk_reg``, ``rst_reg_n`` and the test ports are on the west
  edge.
* A third of the M7 tracks over the whole outline is kept free of every wire and via of the engine, power included,
  for the render back-ends' colour buses. The bands run north to south, 8 um wide at a pitch of 24 um, starting at
  the west edge of the die: 20 bands, 2,483 of the 7,233 M7 tracks (34.3%, a little over a third because the last
  band is cut short by the die's east edge). Each band blocks M7, V6 and V7. The engine's own M7 (fabric pins, signal wires
  over the slices, power straps) stays between them.
* The fabric pins take the middle 240 um of the south edge, the register and test pins the spine's part of the west
  edge, beside the spine.
* M8 and M9 carry power only. The engine's power pins are its M9 straps.

Clocks and resets
-----------------

* ``clk`` and ``clk_reg`` are asynchronous. The only crossings are the register port's Gray-coded FIFOs and the reset
  synchronisers.
* ``rst_n`` must be asserted together with the reset of the fabric channels that the engine is attached to: the
  fabric returns nothing for a request issued before it and drops a write frame in progress.
* Both resets need both clocks running, for at least 4 ``clk_reg`` cycles.

Scan
----

72 chains: 0 to 47 in the slices (eight each), 48 to 70 in the engine on ``clk`` and 71 on ``clk_reg``. Shift with
``scan_en`` and ``test_mode`` at 1 and both clocks at 100 MHz.
