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

   * - `first_full_pass.rst`_, before the leakage pass
     - aa971b8
     - whole sign-off
     - +27.5
     - 0
     - +2.2 (FF)
     - 0
     - 0 (stock rules aside)
     - 61,256 placed
     - 55.3% after routing
   * - `first_full_pass.rst`_, leakage pass
     - aa971b8
     - leakage pass (flow's timing)
     - +19.1
     - 0
     - +2.5 (FF)
     - 0
     - not run
     - RVT 36.0%, SLVT 19.5%
     - TT cell leakage 177 to 149 uW

   * - `signoff_pass.rst`_, after the leakage pass
     - aa971b8
     - whole sign-off, SIGNOFF PASS
     - +27.1
     - 0
     - +2.4 (FF)
     - 0
     - 0 (stock rules aside)
     - 61,256 placed
     - 55.3% after routing

   * - `closure.rst`_, outline at 1.6 : 1 and ECO stage
     - c49af86
     - whole sign-off from a fresh checkout, SIGNOFF PASS
     - +21.5
     - 0
     - +9.6 (FF)
     - 0
     - 0 (stock rules aside)
     - 62,113 placed
     - die 188.352 x 117.72 um, 52.2% at placement, 55.3% after routing
   * - `release.rst`_, release 1.0
     - 66dcaa3
     - whole sign-off with the release bars, SIGNOFF PASS
     - +21.5
     - 0
     - +9.6 (FF)
     - 0
     - 0 (stock rules aside)
     - 62,113 placed
     - 22,172.8 um^2 die
   * - `eco_vtx_limit.rst`_, release 1.1 ECO, first sign-off
     - working tree before 49d97ac
     - whole sign-off, SIGNOFF FAIL: electrical (12 AXI address ports met new logic without a buffer)
     - +21.5
     - 0
     - +9.6 (FF)
     - 0
     - 0 (stock rules aside)
     - 62,222 placed
     - 22,172.8 um^2 die
   * - `eco_vtx_limit.rst`_, release 1.1 ECO, recording run
     - 49d97ac
     - whole sign-off with --record, SIGNOFF PASS
     - +21.5
     - 0
     - +9.6 (FF)
     - 0
     - 0 (stock rules aside)
     - 62,222 placed
     - 22,172.8 um^2 die
   * - `eco_vtx_limit.rst`_, release 1.1, make signoff in a fresh checkout
     - 30398d1
     - both releases rebuilt and signed off, SIGNOFF PASS twice, own checks passed
     - +21.5
     - 0
     - +9.6 (FF)
     - 0
     - 0 (stock rules aside)
     - 62,222 placed
     - 22,172.8 um^2 die
   * - `eco_vtx_limit.rst`_, release 1.1
     - f5c81b1
     - whole sign-off with the release bars, SIGNOFF PASS
     - +21.5
     - 0
     - +9.6 (FF)
     - 0
     - 0 (stock rules aside)
     - 62,222 placed
     - 22,172.8 um^2 die

   * - `power_recovery.rst`_, release 1.2 recovery, before the reset loads were buffered
     - working tree before 8f52dc7
     - whole sign-off, SIGNOFF PASS with the goals met, but the slow view kept 1.1's port arcs
     - +10.6
     - 0
     - +9.9 (FF)
     - 0
     - 0 (stock rules aside)
     - 2,824 hold buffers removed
     - 9,781.0 um^2 of cells, 53.29 mW (est.)
   * - `power_recovery.rst`_, release 1.2 recovery, first recording run
     - 8f52dc7
     - whole sign-off with --record, SIGNOFF FAIL: goals (setup 8.7 ps, goal 10 ps)
     - +8.7
     - 0
     - +9.5 (FF)
     - 0
     - 0 (stock rules aside)
     - 2,827 hold buffers removed
     - 9,781.2 um^2 of cells, 53.27 mW (est.)
   * - `power_recovery.rst`_, release 1.2 recovery, timing stage at 13 ps
     - 0d83a3d
     - whole sign-off with --record, SIGNOFF PASS, every goal met, own checks passed
     - +17.3
     - 0
     - +8.9 (FF)
     - 0
     - 0 (stock rules aside)
     - 59,407 standard cells
     - 9,781.9 um^2 of cells, 53.34 mW (est.)
   * - `power_recovery.rst`_, release 1.2
     - b087d37
     - whole sign-off with the release bars in a fresh checkout, SIGNOFF PASS
     - +17.3
     - 0
     - +8.9 (FF)
     - 0
     - 0 (stock rules aside)
     - 59,407 standard cells
     - 9,781.9 um^2 of cells, 53.34 mW (est.)
   * - `power_recovery.rst`_, make signoff in a fresh checkout
     - b087d37
     - all three releases rebuilt and signed off, SIGNOFF PASS three times, own checks passed
     - +21.5, +21.5, +17.3
     - 0
     - +9.6, +9.6, +8.9 (FF)
     - 0
     - 0 (stock rules aside)
     - 62,113, 62,222, 59,407 standard cells
     - 22,172.8 um^2 die

   * - `two_lanes_trial.rst`_, release 2.0, first placement (P1)
     - 86420b6
     - placement and repair
     - -2.9
     - -9.0
     - not repaired
     - not routed
     - not routed
     - 96,019 before scan, 108,174 placed
     - SLVT 30.3%
   * - `two_lanes_trial.rst`_, release 2.0, synthesis and repair in LVT first (P3)
     - 74711d9
     - GDS after the leakage pass
     - +22.5 (flow, extracted)
     - 0
     - +10.0 (FF, flow)
     - 3 tracks on 3 edges before repair
     - 0
     - 101,543 before scan, 113,005 standard cells
     - SLVT 20.8% after the leakage pass, TT leakage 311.3 uW
   * - `two_lanes_trial.rst`_, release 2.0, first full pass (P4)
     - 288459e
     - whole sign-off, SIGNOFF FAIL (electrical: scan-enable slew; record), own checks passed
     - +13.9
     - 0
     - +8.5 (FF)
     - see the record
     - 0 (stock rules aside)
     - 107,969 before scan, 115,938 standard cells
     - die 38,162.7 um^2, SLVT 2.85%, RVT 36.0%

   * - `release_2_0.rst`_, release 2.0, base build with the scan-enable tree kept
     - 253e04d
     - leakage pass (flow's timing)
     - +10.0
     - 0
     - +10.0 (FF, flow)
     - 0 at the last full global route
     - 0
     - 115,323 standard cells, 4,135 hold buffers
     - RVT 36.0%, SLVT 3.60%, TT leakage 128.6 uW
   * - `release_2_0.rst`_, release 2.0, recovery pass, eco and leakage stages
     - 253e04d
     - whole sign-off with --record, SIGNOFF PASS, own checks passed
     - +14.2
     - 0
     - +8.7 (FF)
     - no figure after the incremental steps
     - 0 (stock rules aside)
     - 113,545 standard cells, 2,357 hold buffers
     - RVT 63.1%, SLVT 2.93%, TT leakage 94.8 uW, cell area 18,030 um^2
   * - `release_2_0.rst`_, release 2.0, release run
     - d9be30d (layout of 253e04d)
     - whole sign-off with --release, SIGNOFF PASS, 29 passed
     - +14.2
     - 0
     - +8.7 (FF)
     - no figure after the incremental steps
     - 0 (stock rules aside)
     - 107,965 before scan, 113,545 standard cells
     - die 38,162.7 um^2, power 89.57 mW (est.), drop 1.09% / 0.86% (est.)

   * - `release_2_0.rst`_, make signoff in a fresh checkout
     - 8b79afa
     - all four releases rebuilt from nothing and signed off, SIGNOFF PASS four times, own checks passed
     - +21.5, +21.5, +17.3, +14.2
     - 0
     - +9.6, +9.6, +8.9, +8.7 (FF)
     - 0 for 1.0 to 1.2; no figure for 2.0 after the incremental steps
     - 0 (stock rules aside)
     - 62,113, 62,222, 59,407, 113,545 standard cells
     - final DEFs and netlists equal to the release builds

   * - `release_2_1.rst`_, release 2.1, base build with the spare stage
     - 2a2ade8
     - leakage pass (flow's timing)
     - +10.1
     - 0
     - +10.0 (FF, flow)
     - 0 at the last full global route
     - 0
     - 117,314 standard cells, 1,521 of them spares, 4,230 hold buffers
     - RVT 36.0%, SLVT 3.17%, TT leakage 127.3 uW, spare reach 17.58 um
   * - `release_2_1.rst`_, release 2.1, recovery pass with a 10 ps eco hold margin
     - 2a2ade8
     - whole sign-off with --record, SIGNOFF FAIL (goals: hold +7.6 ps against 8), own checks passed
     - +11.7
     - 0
     - +7.6 (FF)
     - no figure after the incremental steps
     - 0 (stock rules aside)
     - 115,376 standard cells
     - power 89.79 mW (est.), cell area 18,262.6 um^2
   * - `release_2_1.rst`_, release 2.1, eco hold margin of 12 ps
     - 386b868
     - whole sign-off with --record, SIGNOFF PASS, 28 passed, own checks and spare census passed
     - +14.9
     - 0
     - +9.0 (FF)
     - no figure after the incremental steps
     - 0 (stock rules aside)
     - 115,567 standard cells, 1,521 of them spares
     - RVT 64.3%, SLVT 2.39%, TT leakage 87.9 uW, power 89.84 mW (est.), cell area 18,277 um^2
   * - `release_2_1.rst`_, release 2.1, release run
     - 3bd5c8d (layout of 386b868)
     - whole sign-off with --release, SIGNOFF PASS, 29 passed
     - +14.9
     - 0
     - +9.0 (FF)
     - no figure after the incremental steps
     - 0 (stock rules aside)
     - 107,965 before scan, 115,567 standard cells
     - die 38,162.7 um^2, power 89.84 mW (est.), drop 1.11% / 0.99% (est.)

   * - `eco_commit_status.rst`_, release 1.3 ECO on release 1.2, first recording run
     - working tree before adc6668
     - whole sign-off with --record, SIGNOFF FAIL: design (13 bench runs, at most 12)
     - +17.3
     - 0
     - +8.9 (FF)
     - no figure after the incremental steps
     - 0 (stock rules aside)
     - 59,432 standard cells
     - 28 other checks passed
   * - `eco_commit_status.rst`_, release 1.3, recording run
     - adc6668
     - whole sign-off with --record, SIGNOFF PASS, 29 passed, own checks passed
     - +17.3
     - 0
     - +8.9 (FF)
     - no figure after the incremental steps
     - 0 (stock rules aside)
     - 59,432 standard cells, 33 added, 8 removed, 0 moved
     - power 53.34 mW (est.), cell area 9,784.1 um^2, drop 1.24% / 0.82% (est.)
   * - `eco_commit_status.rst`_, release 2.2 ECO on release 2.1, patched database
     - 1b7db0a
     - patch stage, before the timing stage (flow's timing)
     - -49.2 (244 endpoints)
     - -2,200.7
     - +11.7 (FF, flow)
     - no figure after the incremental steps
     - 0
     - 37 cells added, 8 left without loads
     - setup +10.1 after the timing stage (135 Vt swaps, 8 hold buffers) and the leakage pass

   * - `eco_commit_status.rst`_, release 2.2, recording run
     - 1b7db0a
     - whole sign-off with --record, SIGNOFF FAIL: equiv (482 lane registers undecided against the
       patched RTL's own synthesis), 28 passed, own checks passed
     - +14.7
     - 0
     - +9.0 (FF)
     - no figure after the incremental steps
     - 0 (stock rules aside)
     - 115,605 standard cells, 47 added, 9 removed, 0 moved
     - power 89.84 mW (est.), cell area 18,279.7 um^2, drop 1.11% / 0.99% (est.)
   * - `eco_commit_status.rst`_, release 2.2, equiv on the patched netlist
     - 6c8d9ff
     - size, design and equiv with --record, 3 passed
     - ---
     - ---
     - ---
     - ---
     - ---
     - 115,596 cells in the patched netlist
     - equiv in 46 s

   * - `eco_commit_status.rst`_, release 1.3, release run
     - 30e2199
     - whole sign-off with --release, SIGNOFF PASS, 30 passed
     - +17.3
     - 0
     - +8.9 (FF)
     - no figure after the incremental steps
     - 0 (stock rules aside)
     - 55,573 before scan, 59,432 standard cells
     - die 22,172.8 um^2, power 53.34 mW (est.), drop 1.24% / 0.82% (est.)
   * - `eco_commit_status.rst`_, release 2.2, release run
     - 30e2199
     - whole sign-off with --release, SIGNOFF PASS, 30 passed
     - +14.7
     - 0
     - +9.0 (FF)
     - no figure after the incremental steps
     - 0 (stock rules aside)
     - 115,596 in the patched netlist, 115,605 standard cells
     - die 38,162.7 um^2, power 89.84 mW (est.), drop 1.11% / 0.99% (est.)

   * - `eco_commit_status.rst`_, fresh checkout of ed46ef8, all seven releases
     - ed46ef8
     - built from nothing (no sign-off); 1.0 to 2.1 equal to their sums
     - ---
     - ---
     - ---
     - ---
     - ---
     - no sums kept for 1.3 and 2.2
     - 2 h 32 min for releases 2.1 and 2.0 on 9 cores, beside the other makes
   * - `eco_commit_status.rst`_, release 2.2, equiv against the synthesis with release 2.0's choices
     - 99c3325
     - size, design and equiv with --record, 3 passed
     - ---
     - ---
     - ---
     - ---
     - ---
     - 107,631 cells in the synthesis
     - equiv in 173 s; the flow's proof against the patched RTL EQUIVALENT
   * - `eco_commit_status.rst`_, release 2.2, release run
     - 99c3325
     - whole sign-off with --release, SIGNOFF PASS, 30 passed, own checks passed
     - +14.7
     - 0
     - +9.0 (FF)
     - no figure after the incremental steps
     - 0 (stock rules aside)
     - 107,631 in the synthesis, 115,605 standard cells
     - die 38,162.7 um^2, power 89.84 mW (est.), drop 1.11% / 0.99% (est.)
   * - `eco_commit_status.rst`_, make signoff in the fresh checkout
     - 99c3325
     - not ended at the commit of this row; 1.0 to 1.2 SIGNOFF PASS (28, 29, 29 passed), own checks passed
     - +21.5, +21.5, +17.3
     - 0
     - +9.6, +9.6, +8.9 (FF)
     - 0 for 1.0 to 1.2
     - 0 (stock rules aside)
     - 62,113, 62,222, 59,407 standard cells
     - 2.0, 2.1, 1.3 and 2.2 not judged by this run

.. _eco_vtx_limit.rst: eco_vtx_limit.rst
.. _power_recovery.rst: power_recovery.rst
.. _lane_count.rst: lane_count.rst
.. _signoff_pass.rst: signoff_pass.rst
.. _first_full_pass.rst: first_full_pass.rst
.. _closure.rst: closure.rst
.. _release.rst: release.rst
.. _two_lanes_trial.rst: two_lanes_trial.rst
.. _release_2_0.rst: release_2_0.rst
.. _release_2_1.rst: release_2_1.rst
.. _eco_commit_status.rst: eco_commit_status.rst

function.rst records the bench, coverage and mutant runs.
