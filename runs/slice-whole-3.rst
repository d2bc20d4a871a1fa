Slice, third whole sign-off run
===============================

Run ``slice-whole-3`` is ``signoff run signoff/rsv_slice.toml -j 3 --record`` at commit d9133de, on the slice layout of
slice-route-2 (unchanged since commit ba426c7), with the locked limits that now carry the frozen outline as a goal
(16,750 to 17,150 um2 of die). It ran for 70 minutes beside the engine's run engine-whole-3. Verdict: SIGNOFF PASS.

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, lvs, equiv, crossings, parasitics, electrical, slack,
         corners, rtl, routing, macros, bench (13 of 13), power, coverage, ir, exceptions, clocks, constrained,
         sdc, drc, gatesim (20 of 20), mutants, goals
   SIGNOFF PASS rsv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-whole-2
     - slice-whole-3
   * - setup, SS
     - +14.9 ps
     - +14.9 ps
   * - hold, FF
     - +8.9 ps
     - +8.9 ps
   * - die area (goal 16,750 to 17,150 um2)
     - 17,013 um2 (no goal)
     - 17,013 um2, met
   * - IR drop
     - 0.55%
     - 0.55%
   * - power
     - 73.7 mW
     - 73.7 mW
   * - mutants, control mutants
     - 90%, 100%
     - 90%, 100% (the slice bench's new idle-cycle test in ``edges``)

The layout is the same, so the figures are too. The bench has gained the idle tile cycles in its ``edges`` run
(commit b50cf4a's change, now in 52edc8e) and still passes; the three surviving mutants are the equivalent ones that
``tb/README.rst`` argues.
