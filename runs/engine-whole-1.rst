Engine, first whole sign-off run
================================

Run ``engine-whole-1`` is the first complete ``signoff run signoff/rsv_engine.toml --record`` (sign-off command
1.6d, ``-j 4``, 6,919 s), on the layout of ``engine-route-1`` (RTL of commit 3d77217, flow of commit e8526a0) and
with the configuration and pending list of commit 3e9905b. Verdict: SIGNOFF FAIL. Its engine row in
runs/signoff.csv was written by this run.

Checks
------

The excerpt below is the run's own summary of each check (seconds as printed):

.. code-block:: text

   PASS  lock, design (93 s), bench (16 of 16, 1714 s), coverage (1256 s), mutants (3921 s), size (37 s)
   PASS  clocks, electrical, sdc, constrained, exceptions, goals
   FAIL  gatesim, equiv, structure, placement, macros, grid, routing, antenna, power, lvs, corners,
         parasitics, levels, record: every item passed but one, "nothing fails under the pending row
         rsv_engine:NAME: remove the row"
   OPEN  rtl        read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   OPEN  crossings  306 crossings with no [[crossing]] entry (the register port's Gray pointers, reset
                    handshake and FIFO words); other/rst_n: matches no crossing
   OPEN  ir         drop/VDD: 3.3467 % (at most 2), 23.4 mV at u_slice_1 (78.642, 58.458);
                    drop/VSS: 3.4213 % (at most 2), 23.9 mV at u_slice_2 (231.426, 249.48)
   OPEN  drc        rule/M4.W.3: 1395 of 'M4 vertical width may not be an even integer multiple of its
                    minimum width' at (214.61, 194.44) in rsv_engine and 1392 more
   OPEN  slack      setup/func/SS and setup/shift/SS: -0.000285 ns, rst_n to
                    u_reset_port_core.u_sync.sync_stage[0]$_DFF_P_/D; 1 of 71686 endpoints

Figures of the run (report.json): lines 99.9%, branches 99.7%, mutants 90% and control mutants 85%; gate
simulation of the workload passes on the synthesized and the final netlist from three random starts and from all
ones; power 471.7 mW (442.2 mW of it in the six slices); hold +13.0 ps; clock skew 27.5 ps, port skew 14.5 ps,
clock slew 30.8 ps; router violations 0.

Causes and what followed
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Cause found
     - Change
   * - rtl
     - ``u_broadcast.group_data``, an array written in a generate loop from two gated clocks, read as a memory
       with a write port on each clock, which the RTL reader could not map to registers
     - each group's word a register of its own generate block (RTL, rsv_broadcast)
   * - crossings
     - the register port's crossings between clk_reg and clk had no entry; shift mode has no reset crossing
     - synchroniser and qualified entries for the register port, func mode; the shift-mode entry removed
   * - ir
     - the analysis draws each slice's current at the middle of each of its M6 supply pins; the nearest M7
       strap stood up to 4.9 um away, and M8 and M9 repeated every 24 um
     - denser M8 and M9 in the floorplan's grid moved the placement and missed setup by 64 to 68 ps, so the
       extra M8 and M9 straps are added at the start of global routing instead (run engine-route-2)
   * - drc
     - the slice's vias onto its SRAMs' M4 supply pins had M4 pads 0.096 um tall, as tall as the pins (the
       slice's own run, which checks a sample of windows, had not met them)
     - those vias get M4 pads of M4's width (slice grid)
   * - slack
     - a second buffer behind rst_n's port buffer
     - the ECO stage takes it out (commit 920b102)
   * - pending rows
     - rows under which nothing failed
     - removed
