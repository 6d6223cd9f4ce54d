Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and recomputed its budgets. A second
reading of the plan against the requirements added the cases D1 to D5. Each row gives the failing case,
its severity, the fix now in the specification, and the run or check that covers it. Runs named
``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 36-track events back to back: the bank swap on the last write let event 2 be written into a bank
       still being read.
     - high
     - Bank states empty, filling, full, reading. The conditioner writes only an empty or filling bank,
       trk_ready is low otherwise, and a full bank is read only when the read side is free.
     - test=workload (every record against the model); bench assertion that no word is taken while
       the next word's bank is full or being read.
   * - R2
     - Candidates (0,5) and (0,6) of one vertex in consecutive cycles: a multi-cycle merge compares the
       second against a table without the first and splits the vertex.
     - high
     - Compare stage with same-cycle and update-stage forwarding, one combined update a cycle, unsorted
       table with score order made at emission, fold by selection. Merge unit planned at 7,000 cells.
     - dvf_merge_tb (same-cycle and consecutive meetings, forwarding, evictions); test=random and
       test=limits with dense vertices.
   * - R3
     - Lane flops start at random; the reset closes the lanes' clock gates, so stale valid bits reach the
       merge unit when the first stream opens them.
     - high
     - Every clock gate is enabled while its domain's registered reset is asserted.
     - Gate-level runs of sign-off from random and all-ones starts; the four-state run after reset
       (``make xcheck``).
   * - R4
     - core_rst_n falls with trk_valid and trk_ready high; a word is taken at the edge that resets the
       logic behind it and is lost. The same on AXI ready and vtx_valid.
     - high
     - trk_ready, vtx_valid and the AXI ready and valid outputs are gated by the registered reset.
     - test=core_reset and test=cfg_reset, with handshakes pending at the reset.
   * - R5
     - Back-to-back events gave S + 78 cycles, and a waiting event 818 cycles of latency.
     - high
     - The next stream may start 22 cycles after the previous stream's last read; event tag on every
       pair; two configuration shadows; arrival condition; back-to-back period S + 22.
     - test=workload (FIGURE event_cycles) and test=latency (FIGURE vertex_latency_cycles).
   * - R6
     - A core reset after 12 of 30 tracks makes tracks 13 to 30 a whole event; a reset in mid-emission
       leaves the receiver without vtx_last; a write taken before cfg_rst_n owes a response.
     - medium
     - Restart flag on the first record after a core reset; cfg_rst_n is the interface's ARESETn.
     - test=core_reset (mid-event and mid-emission), test=cfg_reset (mid-transaction), each with a
       transfer in the first cycle after the reset ends.
   * - R7
     - A radius window moved by two writes; a stream starting between them runs with a mixed window.
     - medium
     - Commit register and committed set; shadows loaded only from the committed set; STATUS bit.
     - test=config_change.
   * - R8
     - The outline sized from the netlist before scan starts placement at 58%, not 52%.
     - medium
     - Outline computed from the scan netlist and the macros at 52%.
     - The floorplan check in CI (utilization at the start of placement).
   * - D1
     - A commit loads only the shadow of the next event, so every second event runs with the old
       windows; loading from the live registers instead exposes uncommitted writes.
     - high
     - A commit copies the registers at once into a committed set on cfg_clk; every stream start loads
       its own shadow from that set. A configuration reset returns the set to defaults, which the next
       stream takes.
     - test=config_change (consecutive events on both shadows, and a write between commit and stream
       start); test=cfg_reset.
   * - D2
     - A full event followed by one-track events: three events in flight, and the third overwrites the
       shadow that the first still uses in the merge unit. An empty event has no last read to count from.
     - high
     - A stream also waits until fewer than two events are in flight; an empty event is a one-cycle
       marker stream, which counts as its last read.
     - test=short_events, with a commit pending.
   * - D3
     - After a core reset the receiver cannot tell whether the restart record belongs to the event it
       expects or to the one after, so the slice falls one event behind the other eight.
     - high
     - Every record carries the low four bits of the count of trk_last words taken, a counter that a
       core reset alone does not clear.
     - test=core_reset (event numbers across the reset).
   * - D4
     - Events whose last tracks keep the least permitted gap (347 cycles) in succession: the third event's
       latency is 466 cycles, and each further one adds 16.
     - high
     - The arrival condition is a window: every event's last track falls within the same 121 cycles of its
       486-cycle slot, so consecutive last tracks are at least 366 cycles apart. At one lane an event then
       waits at most 7 cycles and the wait does not carry over, so the latency stays within 431 cycles.
     - test=latency (late, early and late events in succession).
   * - D5
     - In scan capture the memory isolation register drives the read-data register through the wrapper's
       multiplexer; func and shift both block that path, so it has no hold check.
     - medium
     - A capture mode (test_mode 1, scan_en 0, both clocks at 10 ns), timed at the slow and fast corners.
     - The capture mode's timing in sign-off (signoff/dvf_top.toml).

Release 1.1 ECO
---------------

The plan of the vertex record limit (doc/eco_vtx_limit.rst) was reviewed in the same way before its
implementation, by a reviewer who had no part in it and was given the requirements, the specification,
the interface and the plan. Runs named ``test=...`` are runs of the patched top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A new shadow flop placed at the centre of its loads lands in the lane field, and the nearest leaf
       of core_clk is behind the lane's clock gate. After an idle gap the gate is shut at the stream start,
       so the shadow keeps the previous limit.
     - high
     - Each new flop joins a leaf of the same branch as in the patched netlist, ungated for all of them,
       taken among the leaves of the flops that it exchanges data with.
     - Sign-off equivalence (clock gates proved as enables) and gate-level runs on the ECO netlist;
       the ECO script takes each new flop's leaf from the nearest register on the same branch (port or
       clock gate) as in the patched netlist, and its log names that register.
   * - E2
     - Random signatures miss a compare point that differs only at one address of 4,096 (0x02C), and a
       new address decode that is almost always 0 matches a constant net.
     - medium
     - Signatures only propose reusable nets, nearly constant nets are never reused, and the patched
       database's netlist is proved equal to the patched RTL before routing.
     - The patch script's own simulation rounds, the equivalence proof of the patched database before the
       timing stage, and sign-off equiv and rtl on the final netlist.
   * - E3
     - A field added at the end of the packed configuration structures renumbers every committed and
       shadow flop, so hundreds of unchanged registers look changed.
     - medium
     - The limit is a separate register beside the structures. The patch script stops if a register of
       release 1.0 is missing from the patched netlist.
     - The patch script's register check.
   * - E4
     - With the early last record driving only vtx_last and the table clear, the end of emission never
       comes, the event stays in flight and the block stops taking tracks.
     - medium
     - One last-record signal drives vtx_last, the overflow flag, the table clear and the end of
       emission. The restart flag stays cleared by the first record after a core reset.
     - test=vtx_limit (limited events back to back with different limits, EVENTS read after each).
   * - E5
     - About 400 new LVT and SLVT cells push the RVT share under 35%, since release 1.0 ends just above it.
     - medium
     - The leakage pass runs again after the ECO's timing stage.
     - The Vt-mix check on the ECO database.
   * - E6
     - Resized start cells that legalization moves, and the new gates, fail the frozen placement check
       against a goal of no moved cells.
     - medium
     - The exceptions list the new flops, the removed cells and each moved cell by name with its reason;
       cells_moved is estimated at 10 with a goal of 20.
     - The ECO's frozen check and goals.
   * - E7
     - The hold estimate counts 15 new short paths but omits the 20 scan links into the new flops and the
       8 paths between the two trees.
     - low
     - Estimated at 30 paths and 300 repair cells; cells_added goal at most 800.
     - The ECO record's hold endpoints by class.
   * - E8
     - "Behaves exactly as release 1.0" is false at 0x02C, which answers SLVERR in 1.0 and OKAY in 1.1.
       A read of the write-only COMMIT had no stated outcome.
     - low
     - The interface says so, and that COMMIT reads as zero.
     - test=axi (reads and writes around 0x02C, byte strobes, a read of COMMIT).
   * - E9
     - A configuration reset that clears the committed set at the edge at which a stream starts had no
       stated outcome, so the model could not predict that event's limit.
     - low
     - The collision table gives it: the stream takes the set from before the reset.
     - make commit-edge, a testbench of the register and control units with the stream start driven
       directly. A configuration reset, and a commit, is placed at every core_clk edge from four before
       the stream start to four after it, for both tags, and the shadow that the event takes, the set
       that the next stream takes and STATUS are checked. It runs on release 1.1's patched RTL at one lane
       and on the two-lane derivative's RTL at two lanes, and make commit-edge-case shows it failing when
       the shadow is loaded a cycle late. test=vtx_limit_reset covers the reset alone in mid-traffic.
   * - E10
     - Several faults pass the planned tests: the counter loaded from the wrong tag, a last record off by
       one at limit + 1 vertices, the overflow flag left on the natural last entry, an empty event at a
       limit of 1, byte strobes ignored on VTX_LIMIT.
     - low
     - A directed case for each.
     - test=vtx_limit and test=axi; mutants on the patched copy.

Release 1.2 power and area recovery
-----------------------------------

The plan of the recovery pass (doc/power_recovery.rst) was read in the same way before its first layout
run, by a reviewer who had no part in it and was given the requirements, the plan and the pass's targets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The estimates leave 0.22 mW to the 53.4 mW goal, under the 1% accuracy of the session that made
       them. The two swap figures spend the same slack (a 40 ps path with five SLVT and ten LVT stages
       takes 20 ps in the first swap, and has room for one LVT stage more), and the hold figure is the
       census's without the guard.
     - high
     - The plan says the sum is an upper bound. The recovery stage's database is measured before the
       later stages, with downsizing by slack as the measure that follows if less than 0.3 mW is left.
     - The sign-off run's power_mw goal; the recovery record's power table.
   * - P2
     - The 9 ps setup offset between the flow and sign-off compares two different worst paths; on the
       divider path it is at most 5.7 ps. Buffer removal then adds load on drivers (2.6 fF on an SDFHx1
       is about 18 ps at SS) with no setup check, and the ECO stage repairs setup only to 5 ps.
     - high
     - No offset is assumed. The pass's ECO stage repairs setup to 10 ps on extracted wires.
     - setup_slack_ns goal of sign-off; the ECO stage's report in the recovery record.
   * - P3
     - Buffer removal judged on a chain's worst path can miss: a branch whose own path is tighter, two
       chains in series on one path that each see the whole slack, and paths from the driver that the
       changed load or shorter wire makes faster.
     - medium
     - Each buffer is judged on the worst path through it; chains coupled to another chain stay whole;
       the ECO stage pads what misses on extracted wires, and cells_added has a goal.
     - hold_slack_ns goal of sign-off; the ECO stage's hold padding in the recovery record.
   * - P4
     - Sizing the reset inverter after the hold decisions takes about 24 ps of hold from the paths of
       its 14 loads after they were left at 12 ps.
     - medium
     - The inverter is sized first, before any decision on timing.
     - The recovery stage's order; hold at FF in sign-off.
   * - P5
     - Nothing holds the slow view's output arcs near release 1.0's: the swaps reach the port paths,
       which have 157 and 460 ps of slack, in their first batches.
     - medium
     - The cells on the paths of the data and reset ports keep their threshold voltage.
     - The hand-off view's port budgets, with the arcs beside release 1.0's and 1.1's in the integration
       notes.
   * - P6
     - The SRAMs stand at 14.11 mW (Liberty plus estimate), not at the 2 mW estimate alone, so the
       goal's 1.63 mW is 4.0% of the 40.92 mW that can change.
     - low
     - The plan states the basis.
     - None: a statement of the basis.
   * - P7
     - Removals on SRAM inputs rest on a typical-only model with a 10% derate, an error of about 5 ps
       against a guard of 2 ps.
     - low
     - Chains into SRAM inputs stay whole.
     - The recovery stage's report (chains kept whole).
   * - P8
     - The frozen exceptions are written from both layouts, so nothing bounds the cells moved, removed
       or added.
     - low
     - Goals for cells_moved (20), cells_removed (3,186) and cells_added (500).
     - The sign-off run's goals.
   * - P9
     - The flow proves the database against the patched RTL, not against release 1.1's patched
       synthesis, and only after the hand-off views.
     - low
     - The flow's proof takes release 1.1's patched synthesis as its reference and runs before sign-off.
     - make power-recovery (recovery-equivalence); sign-off's equiv check.

Release 2.0 two lanes
---------------------

The derivative's plan (doc/two_lanes.rst) was read before its first layout run. T1 to T5 were found in an
earlier draft of the derivative's architecture, and its text already carries their fixes. R1 to R10 come
from a reviewer who had no part in the plan and was given only the requirements and the plan. C1 is a
finding of the closure itself (runs/release_2_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The arrival condition stated as a gap of 2S - 337 = 347 cycles between last tracks: at S + 22 = 364
       each event waits 17 cycles more than the one before, and the fourth event's last record leaves 466
       cycles after its last track.
     - high
     - The specification's window stands: every last track within the same 121 cycles of its 486-cycle
       slot, so gaps of at least 366 cycles and no wait at two lanes.
     - test=latency at two lanes, which fails unless the closest pair of last tracks is exactly 366
       cycles apart. The same bench with last tracks 347 cycles apart reads 415, 432, 449, 466, 483
       and 500 cycles.
   * - T2
     - The merge fix aimed at the compare stages, which are already registered. The 937 ps path is the
       table's one-cycle update loop, and a late update breaks the fold order with a full table.
     - high
     - The loop is shortened without changing the order, and the merge unit synthesized alone at two
       lanes meets 924 ps in LVT before the freeze.
     - The merge unit's bench at two lanes with the full-table case, the top bench's random runs, and
       the unit synthesis in LVT (make two-lanes-merge-synth).
   * - T3
     - A cells limit of 192,000 would let the size check pass at 288,000, three times the trial's
       96,090.
     - medium
     - cells = 96,000, twice the specification's 48,000, a bar of 144,000.
     - The size check of the derivative's sign-off.
   * - T4
     - The one-lane release hands off a 188 x 118 um macro dvf_top and the derivative a larger one of the
       same name, so a chip holding both reads two different dvf_top abstracts.
     - medium
     - The derivative's top module and views are named dvf_top_two_lanes.
     - The derivative's sign-off configuration and, in the release's second part, its hand-off views.
   * - T5
     - Flow lessons put into the shared clock-tree and global-route scripts rebuild release 1.0 with other
       hold buffers and names, so the frozen lists of releases 1.1 and 1.2 fail.
     - high
     - The derivative's settings and repair options are inputs of its own build, empty by default, and
       the shared scripts keep release 1.x's behaviour.
     - The SHA-256 of releases 1.0, 1.1 and 1.2's final DEFs and netlists from a fresh build against
       their release builds.
   * - R1
     - Adding pipeline cycles to the merge unit does not shorten a one-cycle loop: with the victim chosen
       from the order before a lift, a candidate at t + 1 evicts the lifted entry, the case of T2.
     - high
     - The update stays a one-cycle loop and the unit adds no cycle (m = 0).
     - The full-table case with the two candidates one cycle apart, in both lanes.
   * - R2
     - With a registered compare stage, a candidate in the window of a vertex created or moved in the
       same or the previous cycle finds no match at two lanes.
     - high
     - The plan restates release 1.x's design: the compare stage tests against lower lanes of its cycle
       and the candidates still in the update stage, and the update applies the previous changes first.
     - The merge unit's cases of candidates that meet in one cycle and in consecutive cycles, at two
       lanes.
   * - R3
     - A loop that just meets 924 ps with the uncertainty but without the 5% derate misses by 45 ps once
       the derate is applied, so the merge unit would need SLVT at placement.
     - medium
     - The unit synthesis carries the block's derate on cells and wires.
     - The unit synthesis in LVT with the block's uncertainty and derate.
   * - R4
     - Reset copies could add a cycle, sit behind a lane's clock gate, or toggle during scan shift.
     - medium
     - Each copy takes core_rst_n directly on the free-running core_clk in place of the single register,
       and resets are synchronous, so shift does not reach them.
     - The top bench's reset runs with an access in the first cycle after the reset, the four-state
       runs, and the scan shift simulation.
   * - R5
     - Synthesis may merge the equal reset copies into one register.
     - low
     - Synthesis keeps equal registers apart.
     - The synthesis with the copies holds six more registers than the one without (21,363 against
       21,357).
   * - R6
     - A fix to a shared unit would change the frozen releases, and a DEF alone does not cover the
       netlist.
     - low
     - The derivative's RTL changes are in its patch alone, and the check hashes the final netlists too.
     - The SHA-256 comparison of T5.
   * - R7
     - The bank swap row shows 4 cycles against a budget of 1.
     - low
     - The plan says that the conditioner and the lane give the cycles back, as at release 1.x.
     - None: a statement of the budget.
   * - R8
     - The broadcast path from bank B to lane 0's copy is about 130 um, not 75.
     - low
     - The figure is corrected, about 70 ps at the slow corner.
     - The placed timing of the copies' paths.
   * - R9
     - The SLVT aim of 23% and the repair's stop at 24% disagree, and the area estimate left out the
       halos.
     - low
     - 23% is the aim and 24% the stop. The halos are not counted in the utilization, as at release 1.x.
     - The SLVT share at placement; the floorplan check.
   * - R10
     - The requirements put the outline, not only its area, into the limits, and ask that the project's
       own test inputs stand in tests/cases/.
     - low
     - The die area becomes a goal and the floorplan check holds the width and height. The generator
       and its seeds are committed, and it writes the cases into the copy's tests/cases/.
     - The floorplan check at the freeze; the copy rule of flow/two_lanes.mk.
   * - C1
     - The flow's modes hold scan_en and test_mode by case analysis, so their nets carry no transition
       and the flow saw none of the 53 scan-enable pins that sign-off found over the slew limit (worst
       386.2 ps against 320). Repair had sized two of the tree's buffers down and the leakage pass swapped
       them to RVT, on slack alone.
     - high
     - The tree's buffers stay as repair_design sizes them at placement. Every later repair and swap is
       checked with the test controls free in each mode, and a resize or swap that breaks a slew,
       capacitance or fanout limit is given back.
     - make two-lanes-electrical-case and make two-lanes-guard-case; the electrical check of release
       2.0's sign-off runs.

Release 2.1 spare cells
-----------------------

The plan for the spare cells (doc/spares.rst) was read by a reviewer who had no part in it and was given
only the requirements and the plan. The reviewer recomputed the cluster count, pitch, cell count, Vt
shares, utilization and chain lengths, and found four serious and two minor faults. The plan carries
their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Every spare flop on ungated core_clk. A fix that adds a lane register (next state en ? x : q) on
       such a flop loads x every cycle and fails equivalence, a new AXI register bit has no cfg_clk
       flop, and a cluster among the cfg_clk flops would put a core_clk flop into the cfg_clk chain.
     - high
     - Each spare flop takes the clock of the registers around it (a lane's gated clock in its stripe,
       cfg_clk beside the AXI slave, ungated core_clk elsewhere) and is stitched into a chain of that
       clock.
     - The spare census (each flop's clock and chain); the scan shift and capture simulation through
       every chain of release 2.1.
   * - S2
     - The spare flops left free of dont-touch for the tree builder. With D tied and QN driving only the
       next scan input, they have almost the most setup slack of any flop, so the leakage pass swaps
       them to RVT and the recovery pass may size them down. A metal-only fix cannot change an implant.
     - high
     - The spare flops are dont-touch from the clock tree on, the other spares from their creation.
     - The spare census (master and Vt of every spare) on the final netlist and DEF.
   * - S3
     - A tie cell that abuts a spare in a row can be joined to its input by a short M1 wire. A fix that
       holds M1 could not free that input.
     - high
     - Signals route on M2 to M7, and the census checks that no wire of the tie nets and the spares' nets
       lies on M1.
     - The spare census on the routed DEF.
   * - S4
     - 2.1 is placed, clocked, repaired and hold-fixed again from synthesis. About 10 more hold buffers
       for the new scan hops and a new tree for about 21,600 sinks can move power and area by more than
       the spares' own share, so a bar of 2.0's figures plus that share can fail with nothing wrong in
       the spares.
     - high
     - Power within 90.84 mW and cell area within 18,215 um^2 plus the spares' own area, the bars of
       release 2.0's first pass. The record splits each change from 2.0 into the spares' share and the
       rest.
     - The goals of signoff/dvf_top_two_lanes_spares.toml; runs/release_2_1.rst.
   * - S5
     - On a 12 x 8 grid a pitch cell's far corner is 19.5 um from the cluster's centre, and a cluster's
       own width and the clusters moved off the macro halos take some registers past 20 um.
     - low
     - A 13 x 9 grid (117 clusters, 17.7 um at a pitch cell's corner), with clusters added along the
       macro edges where a register is left further than the stage's bound.
     - The census's reach report (the worst register's distance to a whole cluster, by unit).
   * - S6
     - The final netlist holds spare registers with no counterpart in synthesis, and spare gates with
       constant outputs, which a sign-off check may flag.
     - low
     - The sign-off command's notes say that spares need no entry. A check that flags them all the same
       gets an entry that names them by the spare prefix with the reason, and nothing else.
     - The recording and release runs of release 2.1.
