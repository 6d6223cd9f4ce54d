Release 2.0: closure and release
================================

Release 2.0's first pass (runs/two_lanes_trial.rst) ended with SIGNOFF FAIL on the electrical and record
checks. This record covers the second part: the scan-enable slew fixed at its cause, the hold census, the
recovery pass with its swaps, downsizing and hold buffer removal, the recording and release runs, and the
hand-off views. The RTL is the one frozen at commit 288459e and did not change.

The layout figures come from ``make two-lanes-recovery`` at commit 253e04d, whose stage reports are in
build/dvf_top_two_lanes/reports/ (the base build through its leakage pass) and
build/dvf_top_two_lanes_recovery/reports/ (the recovery pass and the stages after it), on extracted wires.
The sign-off figures come from the runs named in each section. Power rests on the SRAMs' 2 mW estimate
and their typical-only Liberty, so every power total is an estimate.

Scan-enable slew
----------------

The first pass's sign-off run found 53 pins of the scan-enable tree over the 320 ps slew limit, worst
386.2 ps at scan_en_buffer_0_79/A. Two of the tree's 32 level-1 buffers had been sized down from BUFx4
to BUFx2 by repair, which also hung two INVx1 on the tree, and the leakage pass then swapped all four to
RVT. The flow never saw it. Every mode of the flow holds scan_en and test_mode by case analysis, so those
nets carry no transition (the flow read 18 ps at scan_en_buffer_0_79/A), and no slack protects their
cells from sizing or swaps.

We fixed it at the cause, in three steps, each an option of the derivative's build:

- At placement, once repair_design has sized the tree, its 1,056 buffers are marked dont-touch. They are
  found by a walk from the scan_en port through buffers and inverters to the 21,517 scan-enable pins, so
  the hold buffers that the flops need can still go on the leaf nets.
- Every later repair (placement, clock tree, global route, ECO) and every swap or resize of the leakage
  and recovery passes is checked for slew, capacitance and fanout with the test controls' case analysis
  lifted in each mode, so that the nets that no mode times are judged with the rest. A resize or swap that
  breaks a limit is given back. The check is electrical_violations in flow/stage_checks.tcl.
- ``make two-lanes-electrical-case`` weakens the tree's inner buffers to BUFx2 in RVT on a database and
  fails unless the check sees new violations. On the first pass's database the check found 68 violating
  pins as built, up to 380.6 ps in shift, and 155 with 75 buffers weakened. On the final database the
  layout tool first refused to change a kept buffer (tools/README.rst), which shows the rule holding. The
  case now lifts the rule first, and found no violation as built and 198 with 39 buffers weakened.

- ``make two-lanes-guard-case`` makes the same weakening of the final database as a move under the guard.
  The guard gave back 6 swaps, after which no violation was left, and kept the other 29 weakened buffers,
  which break no limit once those are back. With the guard off, the same case fails with 198 new
  violations, as it must.

In the new build the check found no violation before or after any repair and any swap, so it never had to
give a move back. The nets that no mode times (scan_en, test_mode, the reset copies after their registers,
the clock-gate enables) are among those it judges, and none was over a limit at any stage.

==============================  ======================  ==============================
Electrical check of sign-off    First pass              Release 2.0 (recording run)
==============================  ======================  ==============================
Pins over the slew limit        53, worst 386.2 ps      0, worst 212.7 ps at SS
                                (scan-enable tree)      (_147893_/C1, not on the tree)
Pins over the capacitance       0                       0, worst 12.72 fF of 23.04
==============================  ======================  ==============================

At FF the worst slew of the whole block is now on the tree, 121.4 ps at scan_en_buffer_1_1/A, a level-1
buffer that the first pass had sized down.

Hold census
-----------

``make two-lanes-hold-census`` runs the project's census on the derivative's routed database after its
leakage pass: for each hold buffer the loads that it serves, each load's hold slack in every scene, and
the slack that would be left without the buffers (build/dvf_top_two_lanes/reports/hold_census.txt and
hold_chains.tsv). On the first pass's database it counted 4,389 buffers, of which 2,325 no endpoint
needs. The rebuilt base, whose repair differed only on the scan-enable tree, has 4,135:

========================  ========  =========
Stage of origin           Buffers   Removable
========================  ========  =========
Clock tree                3,430     1,493
Global route              447       296
ECO on extracted wires    258       155
Total                     4,135     1,944
========================  ========  =========

By unit: lane 0 1,373 (721 removable), lane 1 1,106 (681), the event buffer 452 (216), the conditioner
670 (131), control 174 (71), merge 167 (71), pair generator 91 (44) and the top level 12 (6). 2,745 of the
3,687 loads are scan inputs, 833 register data inputs and 90 SRAM inputs. With every removable buffer gone
the tightest load keeps 10.0 ps at FF (u_merge.u_compare.group_sum[2], scan input), the flow's hold margin.

Recovery pass
-------------

The derivative's recovery pass is release 1.2's (flow/recovery.tcl), run on the base build's final database
in a build folder of its own, with the eco, finish and leakage stages after it. The pass swaps the cells on
the port paths too, since no earlier view of the derivative's ports must be kept, and it leaves the reset
nets as they are. From build/dvf_top_two_lanes_recovery/reports/recovery.txt:

=============================  ===========  ===========
Figure                         Base         Recovered
=============================  ===========  ===========
RVT share                      36.00%       63.50%
LVT share                      60.39%       33.72%
SLVT share                     3.60%        2.78%
Standard cells                 115,323      113,516
Hold buffers                   4,135        2,328
Cell area                      18,163.6     18,028.0 um^2
TT leakage of the cells        128.6 uW     92.1 uW
Setup, func, SS                +10.0 ps     +6.3 ps
Hold, func, FF                 +10.0 ps     +9.6 ps
Hold, func, SS                 +19.7 ps     +19.5 ps
=============================  ===========  ===========

::

    SL   to L    registers     288 candidates,     56 swapped,   448 given back on the way
    SL   to L    logic        3869 candidates,    946 swapped,  6456 given back on the way
    L    to R    logic       57687 candidates,  28329 swapped, 51594 given back on the way
    L    to R    registers   10950 candidates,   3994 swapped, 14562 given back on the way
    down to smaller logic        3757 candidates,    123 swapped,  5740 given back on the way
    down to smaller registers     962 candidates,     44 swapped,  1143 given back on the way
    hold buffers removed: 1807 of 4135 in 3381 chains; kept whole: 90 chains into SRAMs, 12 coupled to another chain, 0 not timed

1,807 of the census's 1,944 removable buffers went. The stage keeps whole the chains into SRAM inputs and
those whose worst path runs through another chain, and it holds a 2 ps guard that the census does not. As
in release 1.2, downsizing found little (167 of 4,719 candidates), because the swaps before it spend the
slack that it needs. The recovered database was proved equal to the derivative's synthesis after the stage
and again after the leakage pass (EQUIVALENT both times).

The eco stage then repaired setup to its 13 ps margin on extracted wires: 1,451 cells added, resized or
moved, 29 hold buffers added and 5,237 nets routed again, for setup from +6.3 to +10.8 ps at SS and hold
from +9.6 to +10.1 ps at FF on the flow's extraction. The leakage pass after it found RVT above its target,
moved 771 SLVT cells to LVT and swapped none to RVT, which left setup at +10.0 ps in the flow's view
(build/dvf_top_two_lanes_recovery/reports/eco.txt and leakage.txt).

Neither the recovery's incremental routing nor the eco stage's prints an overflow, and the database keeps
the routes' guides but not the global router's use of each edge, so no overflow figure can be read after
them.
The last full global route of the base build ended with no overflow (0 / 0 / 0 in its congestion table),
and detailed routing after every incremental step ended with no violation.

Before and after
----------------

Against the first pass, from the first pass's sign-off run and leakage report, and from release 2.0's
recording run (next section):

=================================  ===============  ===============
Figure                             First pass       Release 2.0
=================================  ===============  ===============
TT leakage of the cells            118.3 uW         94.8 uW
Power on the workload, TT (est.)   90.84 mW         89.57 mW
Cell area                          18,215 um^2      18,030 um^2
Hold buffers                       4,389            2,357
RVT share                          36.00%           63.09%
LVT share                          61.15%           33.98%
SLVT share                         2.85%            2.93%
Setup, func, SS                    +13.9 ps         +14.2 ps
Hold, func, FF                     +8.5 ps          +8.7 ps
=================================  ===============  ===============

The SLVT share rose by 0.08 points. The eco stage after the recovery pass moved 947 cells to SLVT to
restore setup (3,155 to 4,102), and the leakage pass after it moved 771 of them back to LVT.

What holds the rest from RVT
----------------------------

``make two-lanes-vt-final`` counts on the final netlist (flow/vt_by_unit.py): cells by unit and
Vt, and for each unit's LVT and SLVT cells the rule that keeps them. Clock cells keep their Vt by rule,
the scan-enable tree is kept as placed, hold buffers are judged on hold alone, and every other LVT or
SLVT cell lacked the setup slack to move when last tried.

=============  ======  ======  =====  =====  ===========  ===========  ======  =========
Unit           Cells   RVT     SLVT   Clock  Scan enable  Hold buffer  Slack   RVT share
=============  ======  ======  =====  =====  ===========  ===========  ======  =========
gen_lane[0]    37,801  24,319  756    192    433          12           12,845  64.3%
gen_lane[1]    37,714  23,796  763    211    424          14           13,269  63.1%
u_merge        25,330  13,835  1,753  51     83           3            11,358  54.6%
u_conditioner  7,930   5,276   58     40     67           346          2,201   66.5%
u_control      1,383   1,218   1      10     13           0            142     88.1%
u_buffer       1,144   1,075   0      13     10           0            42      94.0%
u_regs         1,012   935     0      39     15           0            23      92.4%
u_pair_gen     799     750     0      7      11           0            31      93.9%
=============  ======  ======  =====  =====  ===========  ===========  ======  =========

Setup slack holds most of the remaining cells. The merge unit keeps the largest SLVT share (6.9%) and the
lowest RVT share (54.6%).

Merge unit input delay
----------------------

``make two-lanes-merge-inputs`` reads, in the final database at SS, the worst path from a register outside
the merge unit into each of its registers, and its arrival where the path enters the unit's band (east of
x = 184.8 um), less the tree's latency at the unit's registers (269.6 ps)::

    merge inputs: 504 paths from outside the unit, clock latency at the unit 269.6 ps (162 registers sampled)
    merge inputs:    0% of paths enter later than 209.4 ps, at _149410_/B
    merge inputs:    1% of paths enter later than 207.9 ps, at rebuffer1418/A
    merge inputs:   10% of paths enter later than 158.9 ps, at gen_lane[1].u_lane.u_score.candidate[52]$_DFF_P_/QN
    merge inputs:   50% of paths enter later than 122.6 ps, at core_rst_merge$_DFF_P_/QN

The worst entries are 59 ps later than the 150 ps estimate. The band's edge is a placement figure, and the
latest entries are gates and repair buffers west of it that can hold some of the unit's own compare logic,
so 209.4 ps is an upper bound. ``make two-lanes-merge-synth MERGE_INPUT_DELAY=210`` then missed 900 ps by
51.5 ps, on paths from the candidate inputs to u_compare.table_match, where the 150 ps estimate had left
+5.6 ps. The same paths meet 924 ps in the routed block, whose setup is judged flat. The unit's check at
900 ps therefore stands with the estimate, and the measured figure is listed as a miss of that check.

Sign-off runs
-------------

The recording run (``signoff run signoff/dvf_top_two_lanes.toml --record -j 6``, 1 h 56 min) ran on the
layout above with the pending list empty, and wrote the 16 figures that commit d9be30d added to
runs/signoff.csv::

    PASS  electrical   19 of 19 items passed, 3244 s
    PASS  slack        54 of 54 items passed, 3261 s
    PASS  ir           2 of 2 items passed, 3456 s
    PASS  drc          3 of 3 items passed, 3952 s
    PASS  mutants      2 of 2 items passed, 4439 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dvf_top_two_lanes: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst paths and the goals' lines::

    setup/func/SS  0.014219 ns, gen_lane[1].u_lane.u_hx_divider.quotient_a[1]$_DFF_P_/QN
                   to gen_lane[1].u_lane.u_score.pass_1[1]$_DFF_P_/D
    hold/func/FF   0.008703 ns, gen_lane[0].u_lane.u_sqrt.g_stage[6].g_carry.remainder_q[3]$_DFF_P_/QN
                   to u_conditioner.u_reciprocal.side[5][28]$_DFF_P_/SI
    hold/func/SS   0.021485 ns
    drop/VDD       1.0921 % (at most 3), drop/VSS 0.85771 % (at most 3), estimates
    total power    89.57 mW on the run test=workload, mode func, corner TT, an estimate
    coverage       99.674 % of lines; mutants 96.667 % (29 of 30), control 90 % (18 of 20)
    goals          event cycles 364, latency 415, event tracks 36, die 38163 um^2, setup 0.014219 ns,
                   hold 0.008703 ns, power 89.566 mW, cell area 18030 um^2: all within bounds

The three surviving mutants are the classes that runs/function.rst explains for release 1.x. DRC ran the
deck on 80 of the die's 400 windows, as every run of this size does, and LVS traced metal with the SRAMs
as black boxes.

The release run (``signoff run signoff/dvf_top_two_lanes.toml --release -j 6``, 2 h 1 min) ran at commit
d9be30d, with the recorded figures committed and the pending list empty. Its figures equal the recording
run's, and every check but the five that have nothing to judge passed::

    PASS  electrical   19 of 19 items passed, 3762 s
    PASS  drc          3 of 3 items passed, 3945 s
    PASS  mutants      2 of 2 items passed, 4397 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dvf_top_two_lanes: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed on the same layout (below). A fresh checkout of commit 5b470c1 then
rebuilt the derivative from nothing with ``make two-lanes-recovery`` on 6 threads, where the build above
had 8 to 10, and its final DEF and netlist equal those of the build that was signed off
(runs/release_2_0.sha256, ``make two-lanes-unchanged``). No sign-off run was made on that rebuild.

Hand-off views
--------------

``make two-lanes-handoff`` (part of ``make handoff``) wrote every view into
build/dvf_top_two_lanes_recovery/handoff/, named dvf_top_two_lanes: the GDS, the abstract LEF, Liberty
for the func mode at SS, TT and FF and for the shift mode at SS and FF, the final netlist, the SDC of each
mode, SPEF at SS and FF, and the Vt-mix report. The shift views carry setup, hold and clock-to-output arcs
at all 8 chains. The slow view meets the port budgets: the track input's setup needs at most 284.1 ps of
its 296 ps, trk_ready 237.6 ps, the vertex outputs 280.9 ps of 481, the AXI inputs 594.4 ps of 990 and the
AXI outputs 298.3 ps of 990. The SS SPEF read back with setup +10.2 ps and hold +21.0 ps in the flow's
timer.

The SS path from the reset register through trk_ready's gate and output buffer, in the flow's timer on
extracted wires, arrives 64 ps later than release 1.2's. The derivative's larger die gives core_clk a fifth
level of tree buffers, and its recovery pass swaps the port paths, which release 1.2's kept as they were:

=======================  ===================  ===================  ========
Part of the path         Release 1.2          Release 2.0          Change
=======================  ===================  ===================  ========
Clock tree to register   144.4 ps, 4 levels   169.7 ps, 5 levels   +25.3
Register, clock to QN    66.6 (SDFHx2 SLVT)   76.9 (SDFHx1 LVT)    +10.3
AND2x2 with the reset    27.8 (SLVT)          41.8 (RVT)           +14.0
Output buffer BUFx2      25.7 (SLVT)          40.3 (RVT)           +14.6
Arrival at trk_ready     264.5 ps             328.6 ps             +64.1
=======================  ===================  ===================  ========

The port's slack at SS is 122.8 ps, against 170.4 ps in release 1.2.

That table gives 64 ps of the 81 ps by which the slow view's trk_ready figure grew (156.6 ps in release
1.2, 237.6 ps here). ``make two-lanes-port-trace``, run on the fresh checkout's builds (below) after its
``make handoff``, traces the rest in the session that writes each slow view, whose constraints have no
driving cells and whose wires are the hand-off's SS SPEF. There the worst path to trk_ready is the rising
edge in release 2.0 and the falling edge in release 1.2, and the budget check counts the view's arc from
the shortest clock path, not from the clock pin:

=================================  ==============================  ==============================  ======
Part of the view's figure          Release 1.2 (falling)           Release 2.0 (rising)            Effect
=================================  ==============================  ==============================  ======
Clock at trk_ready's register      210.4 ps                        263.6 ps                        +53.2
Shortest clock path (rise)         180.6 ps                        218.1 ps                        -37.5
Register, clock to QN              76.9 (SDFHx2 SLVT)              86.2 (SDFHx1 LVT)               +9.3
AND2x2 and its wires               44.6 (SLVT, 6.4 fF)             80.3 (RVT, 9.8 fF, 83 ps slew)  +35.7
Output buffer BUFx2 and its wire   40.3 (SLVT)                     61.3 (RVT)                      +21.0
Register to port, in all           161.8 ps                        227.8 ps                        +66.0
=================================  ==============================  ==============================  ======

The sum, +81.7 ps, matches the view's +81.0 ps within 0.7 ps, which lie in the view's tables being read at
a 60 ps clock transition where the session's clock pin has none. The 17 ps that the timer's table leaves
are the rising edge through the RVT AND2x2, which drives a 9.8 fF net to the output buffer at an 83 ps
slew, and the register's clock, which arrives 15.7 ps further behind the tree's shortest path than in
release 1.2. The arc stays within its 296 ps budget with 58.4 ps to spare.

Own checks
----------

``make two-lanes-checks`` on the final netlist and database: scan shift and capture through all 8 chains
(9,134 cycles, no error), the four-state runs after the core reset, the configuration reset, an AXI access
and the vertex-limit reset (XCHECK PASS), the Vt mix (SLVT 2.9%, RVT 63.1%), the clock report (core_clk
spread 17.2 ps at SS, cfg_clk 34.1 ps after core_clk) and the floorplan check on the routed layout (52.4%,
1.6 : 1) all passed.

Releases 1.0 to 1.2
-------------------

The changes to shared scripts are options that releases 1.0 to 1.2 leave off. A fresh checkout of commit
253e04d, which starts from the stage results of commit 8afbd03's build and redoes every stage whose inputs
changed, rebuilt all three, and ``make releases-unchanged`` found their final DEFs and netlists equal to
their release builds.

Fresh checkout of the release commit
------------------------------------

A clone of commit 8b79afa, with build/ an empty folder, HOME an empty folder and no environment but PATH,
TMPDIR and TERM, ran two makes side by side from 16:40 UTC on 2026-12-22:

- ``make two-lanes-recovery THREADS=10 CPUS=5-14 ROUTE_THREADS=10 ROUTE_CPUS=5-14`` built release 2.0
  from nothing in 35 minutes, and both its equivalence proofs (after the recovery pass and after the
  leakage pass) gave EQUIVALENT.
- ``make signoff -o two-lanes-recovery THREADS=5 CPUS=0-4 ROUTE_THREADS=5 ROUTE_CPUS=0-4
  SIGNOFF_CPUS=0-14 SIGNOFF_JOBS=9 TWO_SIGNOFF_JOBS=8`` built releases 1.0, 1.1 and 1.2 from nothing and
  then ran each release's whole sign-off and the project's own checks, one after the other. The ``-o``
  left release 2.0's build to the first make, which had finished before its sign-off began.

Release 1.0's sign-off ended at 17:19 UTC, 1.1's at 17:37 and 1.2's at 17:53, each followed by its own
checks, and release 2.0's sign-off ran from 17:54 to 18:29. The whole make ended at 18:31 UTC after 111
minutes with exit code 0, and every status file read 0:

=======  ========================================  ========  ========  =========  ==========  ==========
Release  Verdict                                   Setup SS  Hold FF   Power      Cell area   Own checks
=======  ========================================  ========  ========  =========  ==========  ==========
1.0      SIGNOFF PASS, 28 passed                   +21.5 ps  +9.6 ps   55.00 mW   9,984.9     passed
1.1      SIGNOFF PASS, 29 passed (frozen 7 of 7)   +21.5 ps  +9.6 ps   55.03 mW   10,001      passed
1.2      SIGNOFF PASS, 29 passed (frozen 8 of 8)   +17.3 ps  +8.9 ps   53.34 mW   9,781.9     passed
2.0      SIGNOFF PASS, 28 passed                   +14.2 ps  +8.7 ps   89.57 mW   18,030      passed
=======  ========================================  ========  ========  =========  ==========  ==========

Each run's record check passed against the committed runs/signoff.csv row (17 of 17 items for releases
1.0 to 1.2, 18 of 18 for 2.0), and the figures in the table equal those of the README and the
records; power rests on the SRAMs at 2 mW each and is an estimate. The lock check had nothing to compare,
since the specification's lock folder is not beside a fresh checkout; the release runs compared it. The
own checks were the scan shift and capture through all 8 chains (5,249 cycles for release 1.0, 5,288 for
1.1 and 1.2, 9,134 for 2.0), the four-state runs after each reset (XCHECK PASS), the Vt mix, the
clock report and the floorplan check, with release 1.1's and 1.2's frozen checks and 1.2's leakage bound
(72.3 uW against 143.0 uW at the start).

``sha256sum -c runs/releases_1x.sha256 runs/release_2_0.sha256`` in the clone found all eight final DEFs
and netlists equal to the release builds. ``make handoff`` then wrote every release's views in the clone
from 18:48 to 18:58 UTC, every slow view within the port budgets, and ``make two-lanes-port-trace`` (with
that make target and its script copied into the clone) gave the trace above. An earlier run of the same
commands was ended by a shutdown of the machine during release 2.0's sign-off, and nothing of it is used
here.

What failed or went unchecked
-----------------------------

- The electrical guard's take-back was never needed in the build. It is shown working only on the guard
  case, a weakened scan-enable tree on the final database.
- The merge unit alone misses 900 ps by 51.5 ps at the measured input arrival of 210 ps (above).
- Downsizing took 167 of 4,719 candidates.
- Hold at FF is +8.7 ps, within the project's 8 ps goal and under the flow's 10 ps aim, as in release 1.2.
- trk_ready's arc in the slow view is 81 ps longer than release 1.2's, within its budget. It is traced
  (above) to the deeper tree, the RVT and LVT cells on the port path and a rising edge through an RVT
  AND2x2 into a 9.8 fF net. Its cells were left as the recovery pass chose them, since the budget holds.
- No global-route overflow can be read after the incremental steps (above).
- Carried over from release 1.x: DRC on random windows (80 of 400 here), LVS of metal only with the
  SRAMs as black boxes, and the ECO patch script's untried cases.
