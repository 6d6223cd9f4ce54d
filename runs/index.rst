Runs
====

Each row is a run that decided something. Slacks are func mode at the slow corner (SS, 0.63 V, 100 C)
unless a column says otherwise. Figures that involve the SRAMs rest on their typical-only Liberty with a
10% derate and are estimates. Records of the runs are in the files named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area
   * - `lane_count.rst`_, two lanes
     - RTL just before 114f8b3, NUM_LANES = 2
     - detailed placement
     - +8
     - 0
     - not repaired
     - not routed
     - not routed
     - 96,090 before scan
     - SLVT 29% after repair
   * - `lane_count.rst`_, one lane
     - 0692448
     - detailed placement
     - +45.6
     - 0
     - -10.5 (ideal clocks, not repaired)
     - not routed
     - not routed
     - 55,406 before scan, 57,236 placed
     - die 187.76 x 117.45 um, 53.4%

.. _lane_count.rst: lane_count.rst

function.rst records the bench, coverage and mutant runs.
