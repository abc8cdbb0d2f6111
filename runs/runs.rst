Runs
====

One row for each flow run that decided something. Slack is at the slow corner
in ``func400`` with ideal clocks and placement parasitics, unless the stage says
otherwise. A dash means the run did not reach that measurement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2, cells)
   * - R01 trial synthesis
     - 8055f42
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 86,941
     - 10,944
   * - R02 first placement
     - 0b82e55
     - detailed placement
     - -2,086
     - -10,396
     - -
     - -
     - -
     - 102,536
     - 13,920
   * - R04 timing round
     - 8482270
     - detailed placement
     - -721
     - -645
     - -
     - -
     - -
     - 111,488
     - 16,342
   * - R05 timing round two
     - e728493
     - detailed placement
     - -490
     - -393
     - -
     - -
     - -
     - 107,579
     - 16,124
