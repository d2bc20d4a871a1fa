Slice, first whole sign-off run
===============================

Run ``slice-route-2`` is the slice of commit e8526a0, taken to GDS and through the whole
sign-off command. Every check passes; the figures are in ``runs/signoff.csv``.

Four runs came before it, each of which failed something:

.. list-table::
   :header-rows: 1

   * - Run of the command
     - Failed
     - Cause and fix
   * - 1
     - equiv, rtl, gatesim, power, ir
     - equiv and rtl compared with ``test_mode`` free, while the scan swap puts it on the test enable of the
       inferred clock gates (3,051 registers differed); it is now held at 0 with the inserted scan. The final
       netlist failed every gate-simulation run: the benches drove inputs on the clock edge, and behind the clock
       tree the simulator took them on that edge. The inputs now reach the design 100 ps later. Power and IR
       need the workload on the final netlist, so they failed with it.
   * - 3
     - ir
     - VDD 4.07% and VSS 2.25% against 1.0%, at the east bank column: the slice is fed only where the engine's M7
       straps cross its M6 straps, and the M6 straps were 0.288 um. M6 widened to 0.72 and then 1.152 um, the
       banks' M5 to 0.312 um, and the engine's M7 pairs moved to both ends of each gap between bands.
   * - 4
     - drc, ir
     - M6 wider than 0.64 um breaks M6.W.2 (21 markers); VSS still 1.003%. M6 went back to 0.576 um at half the
       pitch, which doubles the feed points as well.
   * - 5
     - ir (a stale pending row only)
     - every check passed; the drop is 0.55%.

Before and after, slow-corner setup and fast-corner hold from the command, IR from its static run:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-1 (layout groups only)
     - slice-route-2
   * - setup
     - +16.8 ps
     - +14.9 ps
   * - hold
     - +7.5 ps
     - +8.9 ps
   * - IR drop
     - not run
     - 0.55%
   * - power (workload, SRAMs at their stated figure)
     - not run
     - 73.7 mW
   * - clock skew, port skew, clock slew
     - 26 ps, 9 ps, 26.9 ps
     - 32.7 ps, 15.4 ps, 27.2 ps

The SRAMs have a typical view alone and a stated power, so timing through them and the power and IR figures are
estimates.
