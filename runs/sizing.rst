Slice sizing at the first synthesis
===================================

The plan sets TAPS to the accepted value (2 to 4) whose slice comes nearest 46,000 cells, counted at the first
synthesis with the register policy in. We synthesized the slice at each value on the restricted views at the slow
corner, from commit d2cda69, with a copy of rsv_pkg that changed only TAPS (make synth-rsv_slice with the
file list pointed at the copy). Scan flops are not in yet: synthesis maps every flop to a cell with a scan twin, and
the swap in layout keeps the count.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Flops
     - Clock gates
     - Area (um2, SRAMs included)
     - Worst slack at 690 ps (synthesis estimate)
   * - 2
     - 33,096
     - 9,355
     - 567
     - 8,789
     - 0 ps or better
   * - 3
     - 35,556
     - 9,795
     - 567
     - 9,170
     - 0 ps or better
   * - 4
     - 37,969
     - 10,000
     - 566
     - 9,443
     - 0 ps or better

Every value stays below 46,000, so 4, the largest, comes nearest and TAPS stays at 4. The throughput target is
stated at 4 taps and needs them, so there is no throughput risk from the sizing rule. The count is 17% below the
plan's estimate, mostly because the estimate allowed for wider pipelines than the array needed to close.

The synthesis estimate shrinks area until slack is near zero, so "0 ps or better" is all it tells. Placement gives the
first slack that counts (see the placement records).
