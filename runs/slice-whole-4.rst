Slice, fourth whole sign-off run
================================

Run ``slice-whole-4`` is ``signoff run signoff/rsv_slice.toml -j 4 --record`` at commit c47e76f, on the slice layout
of slice-route-2 (unchanged since commit ba426c7). It ran for 56 minutes beside the engine's layout stages, and
before the engine's whole run, which reads its results. Verdict: SIGNOFF PASS.

.. code-block:: text

   PASS  lock, placement, grid, design, size, structure, lvs, equiv, crossings, macros, parasitics, electrical,
         slack, corners, routing, bench (13 of 13), coverage, power, ir, drc, gatesim (20 of 20), mutants, goals,
         rtl, exceptions, clocks, constrained, sdc
   SIGNOFF PASS rsv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of slice-whole-3: setup +14.9 ps (SS), hold +8.9 ps (FF), die 17,013 um2 (goal met), IR drop
0.55%, power 73.7 mW, mutants 90% and control mutants 100%. No slice file has changed since, so the run stands for
every later commit that leaves them as they are; the engine's run engine-whole-4 is one.
