Engine, fourth whole sign-off run
=================================

Run ``engine-whole-4`` is ``signoff run signoff/rsv_engine.toml -j 12 --record`` at commit 30b83f4, on the layout of
engine-route-7 (commit f03b531's flow), after slice-whole-4 had ended with SIGNOFF PASS on the same slice files. It
ran for 100 minutes, beside a clean-clone CI run of the same commit. Verdict: SIGNOFF PASS.

.. code-block:: text

   PASS  lock, size, design, placement, structure, grid, bench (16 of 16), macros, crossings, coverage, equiv,
         rtl, parasitics, electrical, corners, slack, lvs, power, gatesim (24 of 24), routing, ir, exceptions,
         clocks, constrained, sdc, mutants, drc, levels, goals
   ir drop/VDD pass 1.9917 % (at most 2), 13.9 mV at u_slice_1 (78.642, 58.458)
   ir drop/VSS pass 1.8733 % (at most 2), 13.1 mV at u_slice_3 (231.426, 59.13)
   port_skew/func/SS/clk pass 0.028714 ns (at most 0.0345), u_classifier.pixel_high[80]$_DFFE_PP_/CLK at 0.5412, mean 0.5125
   slew/func/TT pass 35.828 ps (at most 60), u_broadcast.read_slot[45]$_DFFE_PP_/CLK; 0 of 34544 pins over
   levels rsv_slice pass build/signoff/rsv_slice/report.json says PASS
   note: the deck ran on 292 of the die's 1457 windows; --seed draws others
   SIGNOFF PASS rsv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-whole-3 (d9133de)
     - engine-whole-4 (30b83f4)
   * - setup, worst corner
     - +5.8 ps
     - +17.6 ps (SS)
   * - hold, worst corner
     - +12.0 ps
     - +8.4 ps (FF)
   * - register clock slew at TT
     - 66.0 ps, 164 pins over 60 (fail)
     - 35.8 ps
   * - port registers from the mean, SS / TT / FF
     - 27.5 / 22.9 / 19.6 ps
     - 28.7 / 21.6 / 19.3 ps
   * - IR drop, VDD / VSS
     - no result (no slice power counted)
     - 1.99% / 1.87%
   * - power, workload at TT
     - no result
     - 467.6 mW (442.2 mW in the six slices)
   * - drc
     - 0 violations, 292 windows
     - 0 violations, 292 windows
   * - mutants, control mutants
     - 96.7%, 90%
     - 96.7%, 90%
   * - throughput, reference workload
     - 2.075 pixels per cycle
     - 2.075 pixels per cycle
   * - die area (goal 141,000 to 144,000 um2)
     - 142,852 um2
     - 142,852 um2, met

Hold at the fast corner fell by 3.6 ps against engine-whole-3; the ECO stage now repairs it to the flow's 10 ps
margin on a tree whose fabric inputs stand less early. The drop stays 0.01 points inside its limit, as before, and
the tree change did not move it. The surviving mutants are the three that ``tb/README.rst`` lists: the register
port's ``port_rst_n`` and the fill's ``slot_filled`` with no test, and the scheduler's centre-bank request, argued
equivalent there.

The drc check judges a sample of 292 of the 1,457 windows with the default seed. A second run on the same layout,
``signoff run signoff/rsv_engine.toml --only drc --seed 7 -j 12`` with its own output folder (58 minutes), drew
another 292 windows and passed too; we did not count how many windows the two draws share.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3492 s
           note: the deck ran on 292 of the die's 1457 windows; --seed draws others
           note: 325479 markers lie in 14 rules that stock blocks break too, and are not judged
