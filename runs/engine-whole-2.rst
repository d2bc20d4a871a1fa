Engine, second whole sign-off run
=================================

Run ``engine-whole-2`` is ``signoff run signoff/rsv_engine.toml -j 4 --record`` on the layout of
``engine-route-2`` (flow of commit 52d4b07, RTL of commit 0ab2328), with the slice of ``slice-whole-2`` and the
configuration and pending list of commit 52d4b07. It ran for about four hours, most of it in the drc check's
292 windows. Verdict: SIGNOFF FAIL, on the one setup miss and on four pending rows under which nothing failed any
more. Its engine row in ``runs/signoff.csv`` was written by this run.

A second, partial run of the drc check alone (``--only drc -j 11``) on the same layout gave the same result.

Checks
------

.. code-block:: text

   PASS  lock, size, design, placement, structure, grid, equiv, coverage, lvs, macros, bench (16 of 16),
         electrical, parasitics, corners, power, exceptions, constrained, clocks, sdc, routing,
         gatesim (24 of 24), mutants, levels, goals
   OPEN  slack      fail setup/func/SS: -0.002581 ns (at least 0), wr_ready to
                    u_write_merge.u_port.g_lane[1].lane_data[92]$_DFFE_PP_/D; 1 of 71686 endpoints miss
   FAIL  crossings, rtl, ir, drc: every item passed but one, "nothing fails under the pending row
         rsv_engine:NAME: remove the row"
   SIGNOFF FAIL rsv_engine (not signed off): 24 passed; failed: rtl, crossings, ir, drc; open: slack

   drc   note: the deck ran on 292 of the die's 1457 windows; --seed draws others
         note: 318718 markers lie in 14 rules that stock blocks break too, and are not judged

The four stale rows are gone from ``signoff/pending`` since, and only the slack row is left of the engine's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-whole-1
     - engine-whole-2
   * - rtl
     - open, ``$mem_v2`` in the broadcast unit
     - passes (each group word a register)
   * - crossings
     - 306 without an entry
     - passes
   * - IR drop, VDD and VSS
     - 3.35%, 3.42%
     - 1.99%, 1.87% (the upper mesh)
   * - setup, func, SS
     - -0.285 ps, ``rst_n`` into a synchroniser
     - -2.581 ps, ``wr_ready`` into a write lane
   * - hold, FF
     - +13.0 ps
     - +12.6 ps
   * - gate simulation, workload on the final netlist
     - passes
     - passes
   * - mutants, control mutants
     - 90%, 85%
     - 90%, 85% (the same six survivors)
   * - drc
     - 1,395 markers of M4.W.3
     - passes (the slice's via pads)

The IR figures are from the static runs' logs (``Percentage drop``), and VDD passes its 2.0% by 0.01 points.
Power is 471.7 mW: summed from the run's instance table, the engine's own cells draw 29.5 mW, and each slice
counts with the 73.7 mW of its own run.

The setup miss is structural. ``wr_ready`` enters on the south edge and runs 121 um on M7 over the south slice
row before its first buffer (72 ps at the specified driving cell), and then fans out to the registers of every
write lane. Each single cell swap on the path, tried on the final layout by the flow's extraction, lost 0.2 to
6.7 ps. The scan output path that the flow reads at -5.5 ps (slice 4's chain 1 to ``scan_out[33]``) is met here.
