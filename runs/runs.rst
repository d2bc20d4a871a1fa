Runs
====

One row for each run that decided something. Figures are from the run's own reports; a dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - sizing (TAPS 4)
     - rsv_slice
     - d2cda69
     - synthesis
     - 0 (estimate)
     - -
     - -
     - -
     - -
     - 9,443
