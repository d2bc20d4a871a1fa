Slice, second whole sign-off run
================================

Run ``slice-whole-2`` is ``signoff run signoff/rsv_slice.toml -j 4 --record`` on the slice of commit
ba426c7, rebuilt from a clean build folder. Its layout differs from that of ``slice-route-2`` only in the
vias onto the SRAMs' M4 supply pins, which now have M4 pads of M4's width (commit 450a646), after the
engine's first whole run found 1,395 M4.W.3 markers on the old pads.

The command's summary line:

.. code-block:: text

   SIGNOFF PASS rsv_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure it wrote to ``runs/signoff.csv`` equals that of ``slice-route-2``, so the file did not change.
Figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-whole-2
   * - setup, func, SS
     - +14.9 ps
   * - hold, func, FF
     - +8.9 ps
   * - clock skew, port skew, clock slew
     - 32.7 ps, 15.4 ps, 27.2 ps
   * - IR drop (fed at the engine's M7 crossings)
     - 0.55%
   * - power, workload
     - 73.7 mW (55.0 mW of it the SRAMs' stated figure)
   * - lines, branches
     - 99.7%, 99.6%
   * - mutants, control mutants
     - 90%, 100%
   * - DRC markers beyond the stock block's
     - 0

Three mutants survived: 17 and 24, two faults of one comparison in the fill unit's plane count, and 29 in
the scheduler's bank valid. The bars pass; each survivor is open for a better test.

The SRAMs have a typical view alone and a stated power, so timing through them and the power and IR figures
are estimates.
