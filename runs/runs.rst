Runs
====

One row for each run that reached a stage and decided something. Setup
figures are at the SS corner with 5% OCV and the constraints' uncertainty;
before the clock tree they use ideal clocks. Each run has a record beside
this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - e01
     - 2026-12-20
     - hte_engine
     - global placement
     - +16.5
     - 0
     - not run
     - 0.099 (placement)
     - not run
     - 51,734 synthesized, 58,897 placed with taps
     - 9,149
   * - t01
     - 2026-12-20
     - hte_top
     - global placement
     - -453.0
     - -311.2
     - not run
     - 0.099 (placement)
     - not run
     - 32,808 synthesized, 86,877 placed with taps
     - 108,282 with SRAMs
   * - t02
     - 2026-12-20
     - hte_top
     - global placement
     - -306.9
     - -0.71
     - not run
     - 0.099 (placement)
     - not run
     - 89,198 placed with taps
     - 109,094 with SRAMs
   * - t03
     - 2026-12-20
     - hte_top
     - global placement
     - -42.7
     - -0.07
     - not run
     - 0.099 (placement)
     - not run
     - 86,623 placed with taps
     - 108,573 with SRAMs
