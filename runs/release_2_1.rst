Release 2.1: spare cells
========================

Release 2.1 is release 2.0's frozen RTL (288459e with the derivative's patch) laid out again from its
synthesis with 117 spare clusters in the base layers (doc/spares.rst). This record covers the spare
stage, the spare census and its bad input, the closure through the derivative's whole flow, the port
paths, the recording and release runs, the hand-off views, and what failed or went unchecked.

The layout figures come from ``make two-lanes-spares-recovery`` at commit 2a2ade8, whose stage reports
are in build/dvf_top_two_lanes_spares/ (the base build through its leakage pass) and
build/dvf_top_two_lanes_spares_recovery/ (the recovery pass and the stages after it). The sign-off
figures come from the runs named in each section. Power rests on the SRAMs' 2 mW estimate and their
typical-only Liberty, so every power total is an estimate.

Spare stage
-----------

The stage ran on the placed design of the copy of release 2.0's synthesis, which is bit-identical to
release 2.0's own. Its log::

    registers: 21511
    grid: 13 x 9 clusters at 18.68 x 16.68 um pitch, 10 moved off macro halos
    reach: 0 clusters added at macro edges, worst register 17.63 um from a cluster centre (stage bound 18.0 um)
    spare flops clocked from core_clk: 35
    spare flops clocked from gen_lane\[1\].u_lane.u_clock_gate.u_icg: 40
    spare flops clocked from gen_lane\[0\].u_lane.u_clock_gate.u_icg: 40
    spare flops clocked from cfg_clk: 2
    spares: 117 clusters, 1521 cells

The ten moved clusters stand beside the four SRAMs and their halos, in the buffer field. No register was
left further than the stage's 18 um bound, so no cluster was added at a macro edge. The first try of the
clock rule took the majority of the 8 nearest registers and put no spare flop on cfg_clk: the AXI slave's
238 registers are spread among lane 0's, and at no cluster did they make a majority of 8. The rule now
takes the 16 nearest, and cfg_clk where it clocks at least a quarter of them, which gave the two
clusters among the slave's registers (spare_6_8 and spare_7_9) cfg_clk.

Scan stitching then found 21,387 flops on core_clk and 241 on cfg_clk, and cut them into chains of
3,055 or 3,056 on core_clk and one of 241 on cfg_clk (3,038 or 3,039 and 239 in release 2.0). The
floorplan and constraint checks and the equivalence proof passed on the placed design
(``make two-lanes-spares-ci-flow``: EQUIVALENT, with the spare flops among the free registers), and so
did the early sign-off check (``make two-lanes-spares-early``: SIGNOFF PARTIAL, 5 passed, 11 min 51 s on
5 threads).

Spare census
------------

The census on the first pass's routed layout (after its leakage pass) found every spare in place and
passed: 117 whole clusters of 13 LVT cells, every input on its cluster's tie net, no output loaded but
the flops' QN on the scan path, each flop on its planned clock and in a chain of that clock, no wire of
the 683 spare and tie nets on M1, and every register within 17.58 um of a whole cluster.

Its first version read every M1 entry of a net's routing as an M1 wire, and so failed all 683 nets: the
router's V1 vias are written on M1 (``NEW M1 ( x y ) VIA12``). A via lands on the pin shape, which a fix
may keep, so the census now counts only wires and patches on M1.

The bad input (``make two-lanes-spares-census-case``) is the final layout with spare_4_6_nand2_0 swapped
to RVT in the DEF and the netlist, spare_4_7_inv_0's input taken off its tie net, a wire on M1 added to
spare_4_8_tielo, and the 13 cells of cluster 0 0 deleted. The census failed with 19 faults, among them::

    FAIL master: spare_4_6_nand2_0 is NAND2x1_ASAP7_75t_R, planned NAND2x1_ASAP7_75t_L
    FAIL netlist: spare_4_6_nand2_0 is NAND2x1_ASAP7_75t_R in the netlist, planned NAND2x1_ASAP7_75t_L
    FAIL cluster: 0 0 is not whole ({})
    FAIL tie: spare_4_7_inv_0 has 0 of 1 inputs connected
    FAIL m1: net spare_4_8_tielo has wiring on M1
    spare census: FAIL (19 faults)

On the final layout of release 2.1 (``make two-lanes-spares-census``) it passed with the same figures as
on the first pass. Every register is within 17.58 um of a whole cluster, the worst by unit being lane 0
(17.58 um), lane 1 (17.55), the merge unit (17.52), the buffer field (17.25), the control (17.14), the
conditioner (16.82), the AXI slave (16.28) and the pair generator (13.31). The clusters stand in the
regions of lane 0 (41), lane 1 (40), the merge unit (21), the conditioner (11), the control (3) and the
buffer field (1), by the unit of most of their 16 nearest registers.

Closure
-------

The base build ran the derivative's whole flow with release 2.0's settings: the kept scan-enable tree,
the electrical guard on every repair and swap, hold repair only at endpoints under the margin, and the
leakage pass with its move of SLVT cells to LVT first. The last full global route ended with no overflow
(0 / 0 / 0, tightest area 93%), and detailed routing with no violation. Against release 2.0's base build:

=============================  ===============  ===============
Figure (flow's extraction)     Release 2.0      Release 2.1
=============================  ===============  ===============
Setup, func, SS, global route  +22.0 ps         +33.7 ps
Standard cells                 115,323          117,314
Hold buffers                   4,135            4,230
RVT share after leakage pass   36.00%           36.00%
SLVT share after leakage pass  3.60%            3.17%
TT leakage of the cells        209.4 to 128.6   231.7 to 127.3 uW
Setup, func, SS, final         +10.0 ps         +10.1 ps
Hold, func, FF, final          +10.0 ps         +10.0 ps
=============================  ===============  ===============

Of the 1,991 more cells, 1,521 are the spares and 95 are hold buffers. The other 375 come from the new
placement's repair and clock tree. The hold census of the base build
(``make two-lanes-spares-hold-census``) found 2,173 of the 4,230 hold buffers removable.

The recovery pass then ran on the base build's final database as release 2.0's did, with two changes that
are options of release 2.1's settings: the cells of the port paths keep their Vt and size (1,175 cells),
as in release 1.2, and trk_ready's gate is sized up (next section). From
build/dvf_top_two_lanes_spares_recovery/reports/recovery.txt:

=============================  ===========  ===========
Figure                         Base         Recovered
=============================  ===========  ===========
RVT share                      36.00%       64.81%
LVT share                      60.82%       32.99%
SLVT share                     3.17%        2.20%
Standard cells                 117,314      115,347
Hold buffers                   4,230        2,262
Cell area                      18,410.0     18,261.5 um^2
TT leakage of the cells        127.3 uW     84.3 uW
Setup, func, SS                +10.1 ps     +6.6 ps
Hold, func, FF                 +10.0 ps     +9.7 ps
Hold, func, SS                 +21.6 ps     +22.5 ps
=============================  ===========  ===========

::

    SL   to L    registers     310 candidates,    126 swapped,   279 given back on the way
    SL   to L    logic        3414 candidates,   1059 swapped,  5194 given back on the way
    L    to R    logic       58103 candidates,  29521 swapped, 47452 given back on the way
    L    to R    registers   10718 candidates,   4924 swapped, 10677 given back on the way
    down to smaller logic        4092 candidates,     51 swapped,  5899 given back on the way
    down to smaller registers    1148 candidates,     96 swapped,  1276 given back on the way
    hold buffers removed: 1968 of 4230 in 3418 chains; kept whole: 98 chains into SRAMs, 2 coupled to another chain, 0 not timed
    port gate: _119099_ ahead of trk_ready, AND2x2_ASAP7_75t_L to AND2x6_ASAP7_75t_L, slack at trk_ready 81.0 -> 94.0 ps

The first run of the pass stopped at the hold buffer removal with ODB-0370: a hold buffer on the scan
path into spare_5_10_flop_0 was to go, and its load, the spare flop's SI, could not be connected again
because the flop is dont-touch. The pass now keeps every hold buffer that drives a dont-touch cell, and
releases 1.2 and 2.0, whose removals never met one, are unchanged by it. The pass was proved equal to the
derivative's synthesis after the stage (EQUIVALENT, the spare flops among the free registers).

The eco stage repaired setup toward its 13 ps margin on extracted wires. With the derivative's 10 ps hold
margin it changed 1,477 cells, added 29 hold buffers and routed 5,251 nets again, for setup from +6.8 to
+8.0 ps at SS and hold from +9.7 to +10.0 ps at FF. It stopped with 30 endpoints under 13 ps, because
further steps gained less than they cost, where release 2.0's reached +10.8 ps. That layout failed the
hold goal at sign-off ("Sign-off runs" below), and the stage was run again with a 12 ps hold margin:
1,670 cells added, resized or moved, 220 hold buffers added and 5,609 nets routed again, for setup +10.5
ps at SS and hold +11.6 ps at FF. The leakage pass after it found RVT above its target, moved 714 SLVT
cells to LVT and swapped none to RVT, which left setup at +10.1 ps in the flow's view, TT leakage of the
cells at 87.9 uW and the Vt mix at 64.3% RVT and 2.4% SLVT of 115,567 cells, the spares counted. The
database after the leakage pass was proved equal to the synthesis again (EQUIVALENT).

Port paths
----------

The slow view of release 2.1 (``make two-lanes-spares-handoff``), after the tree's own delay is taken off
each arc, against releases 1.2 and 2.0:

=================================  ===========  ===========  ===========  =========
Port figure, slow view             Release 1.2  Release 2.0  Release 2.1  Budget
=================================  ===========  ===========  ===========  =========
Track input setup                  265.1 ps     284.1 ps     276.4 ps     296 ps
trk_ready clock to output          156.6 ps     237.6 ps     180.1 ps     296 ps
Vertex outputs                     278.6 ps     280.9 ps     290.3 ps     481 ps
AXI inputs                         n/a          594.4 ps     550.4 ps     990 ps
AXI outputs                        n/a          298.3 ps     234.3 ps     990 ps
=================================  ===========  ===========  ===========  =========

The track input gained 7.7 ps of the 19 that release 2.0's swaps cost it, and trk_ready 57.5 of its 81.
The trace of trk_ready's worst path in the view's own session (flow/port_trace.tcl, on the hand-off's SS
SPEF) shows where:

=================================  ==============================  ================================  ======
Part of the view's figure          Release 2.0 (rising)            Release 2.1 (rising)              Change
=================================  ==============================  ================================  ======
Clock at trk_ready's register      263.6 ps                        242.8 ps                          -20.8
Register, clock to QN              86.2 (SDFHx1 LVT)               82.9 (SDFHx3 LVT)                 -3.3
Gate and output buffer with wires  141.6 (AND2x2 and BUFx2 RVT)    93.3 (INVx1, AND2x6, BUFx2, LVT)  -48.3
Register to port, in all           227.8 ps                        176.2 ps                          -51.6
=================================  ==============================  ================================  ======

The worst path now starts at u_conditioner.ready_q, whose QN reaches the gate through an inverter. The
AND2x6 drives its 9.6 fF wire to the output buffer in 33.6 ps at a 30.9 ps slew, where release 2.0's RVT
AND2x2 took 80.3 ps with its wires at an 83 ps slew, and the output buffer stays LVT. trk_ready stays
23.5 ps over release 1.2's figure, whose register's clock arrives 32.4 ps earlier (210.4 ps).

Sign-off runs
-------------

The first recording run (``signoff run signoff/dvf_top_two_lanes_spares.toml --record -j 8``, 80 min on
10 cores beside other builds) passed every check but the goals::

    PASS  electrical   19 of 19 items passed, 2569 s
    PASS  slack        54 of 54 items passed, 2580 s
    PASS  routing      6 of 6 items passed, 4767 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail hold_slack_ns: 0.007598 (at least 0.008)
    SIGNOFF FAIL dvf_top_two_lanes_spares (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF was +7.6 ps on a scan hop of release 2.0's kind, not on a spare::

    hold/func/FF   0.007598 ns, gen_lane[0].u_lane.u_centre_delay.line[3][23]$_DFF_P_/QN
                   to u_pair_gen.gen_copy[0].circle_q[49]$_DFF_P_/SI

The flow's view after the leakage pass had +10.0 ps at FF, so sign-off read this layout 2.4 ps lower,
where it read release 2.0's 1.3 ps lower (+10.1 against +8.7). The eco stage pads only endpoints under the
flow's 10 ps margin, and nothing in the flow sees the gap. We gave release 2.1's eco stage a hold margin of
12 ps (SPARE_ECO_HOLD_OPTIONS, an option of its recovery build alone) and built its eco, finish and
leakage stages again. The setup, power and area goals were met (+11.7 ps, 89.79 mW, 18,262.6 um^2).


The second recording run (``signoff run signoff/dvf_top_two_lanes_spares.toml --record -j 10``, 88 min
on 15 cores) ran on the layout with the 12 ps margin and wrote the 16 figures that commit 3bd5c8d added to
runs/signoff.csv::

    PASS  electrical   19 of 19 items passed, 2857 s
    PASS  slack        54 of 54 items passed, 2874 s
    PASS  ir           2 of 2 items passed, 2588 s
    PASS  drc          3 of 3 items passed, 1891 s
    PASS  routing      6 of 6 items passed, 5252 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dvf_top_two_lanes_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst paths and the goals' lines::

    setup/func/SS  0.014853 ns, u_pair_gen.gen_copy[0].circle_q[19]$_DFF_P_/QN
                   to gen_lane[0].u_lane.u_setup.s_magnitude_1[5]$_DFF_P_/D
    hold/func/FF   0.009012 ns, trk_data[1] to u_conditioner.capture_data[1]$_DFF_P_/D
    hold/func/SS   0.025895 ns
    drop/VDD       1.1131 % (at most 3), drop/VSS 0.98714 % (at most 3), estimates
    total power    89.84 mW on the run test=workload, mode func, corner TT, an estimate
    coverage       99.674 % of lines; mutants 96.667 % (29 of 30), control 90 % (18 of 20)
    goals          event cycles 364, latency 415, event tracks 36, die 38163 um^2, setup 0.014853 ns,
                   hold 0.009012 ns, power 89.839 mW, cell area 18277 um^2 (at most 18386): all within bounds

No check flagged a spare, so no entry names them. The equivalence and RTL checks paired the netlist with
the spare flops in it, the structure check passed with only release 2.0's two listed constant outputs, and
the electrical check found no pin over a limit. The surviving mutants are release 2.0's. DRC ran the deck
on 80 of the die's 400 windows, as every run of this size does, and LVS traced metal with the SRAMs as
black boxes.

The release run (``signoff run signoff/dvf_top_two_lanes_spares.toml --release -j 10``, 58 min) ran at
commit 3bd5c8d, with the recorded figures committed and the pending list empty, on the same layout. Its
figures equal the recording run's, and every check but the five that have nothing to judge passed::

    PASS  electrical   19 of 19 items passed, 1713 s
    PASS  slack        54 of 54 items passed, 1720 s
    PASS  drc          3 of 3 items passed, 1320 s
    PASS  routing      6 of 6 items passed, 3447 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dvf_top_two_lanes_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

``make two-lanes-spares-checks`` on the final netlist and database of the layout that was signed off:
scan shift and capture through all 8 chains with the 117 spare flops in them (9,185 cycles, no error,
chains of 3,055 or 3,056 flops on core_clk and 241 on cfg_clk), the four-state runs after the core reset,
the configuration reset, an AXI access and the vertex-limit reset (XCHECK PASS), the Vt mix with the
spares counted (SLVT 2.4%, RVT 64.3% of 115,567 cells), the clock report (core_clk spread 15.7 ps at SS,
cfg_clk 20.8 ps after core_clk), the floorplan check on the routed layout (52.4%, 1.6 : 1) and the spare
census all passed. The census case failed as it must.

The flow's final report (``make final-report``, on the database before the leakage pass) reads -0.8 ps
of hold at FF on spare_7_9_flop_0's scan hop into u_regs.committed[72], where sign-off reads +11.0 ps on
the same path. The report checks nothing, and we did not trace the gap.

Hand-off views
--------------

``make two-lanes-spares-handoff`` (part of ``make handoff``) wrote every view into
build/dvf_top_two_lanes_spares_recovery/handoff/, named dvf_top_two_lanes as for release 2.0. The slow
view meets the port budgets (section "Port paths"). The SS SPEF read back with setup +10.2 ps and hold
+24.6 ps, and the FF SPEF with hold +11.6 ps, in the flow's timer. The first hand-off stopped at the
parasitics check, which took the 1,170 open outputs of the spares (and 27 open carry and sum outputs of
adders) for nets without parasitics. An open output has no net to extract, so the check now counts such
pins apart (1,197) and still fails on any net that lacks parasitics.

Before and after
----------------

Against release 2.0, from both releases' recording runs and leakage reports. The spares' own share comes
from the census (area) and from the recording run's table of instance power (power/instances.tsv, the
1,521 spare_* rows):

=================================  ===============  ===============  ==============  ==============
Figure                             Release 2.0      Release 2.1      Spares' share   The rest
=================================  ===============  ===============  ==============  ==============
Cell area                          18,030 um^2      18,277 um^2      +170.6          +76.4
Power on the workload, TT (est.)   89.57 mW         89.84 mW         +0.15           +0.12
TT leakage of the cells            94.8 uW          87.9 uW          (LVT, tied)     -6.9 in all
Standard cells                     113,545          115,567          +1,521          +501
Setup, func, SS                    +14.2 ps         +14.9 ps         none            +0.7
Hold, func, FF                     +8.7 ps          +9.0 ps          none            +0.3
RVT share                          63.09%           64.25%           -0.85 points    +2.0 points
SLVT share                         2.93%            2.39%            -0.03 points    -0.5 points
Scan chains, core_clk / cfg_clk    3,039 / 239      3,056 / 241      +17 / +2        none
=================================  ===============  ===============  ==============  ==============

The rest of the area and cell count is mostly the 220 hold buffers that the 12 ps margin added and the
other repair of the new placement. We did not split the leakage between the spares and the rest, since
the census has no leakage figure per cell.

Releases 1.0 to 2.0
-------------------

Three shared stage scripts changed (doc/spares.rst), each with release 1.x's and 2.0's behaviour kept. A
fresh checkout of commit 2a2ade8, which holds every change to them, rebuilt releases 1.0, 1.1 and 1.2 from
nothing, and ``sha256sum -c runs/releases_1x.sha256`` found their six final DEFs and netlists equal to the
release builds. In this checkout, release 2.0 was rebuilt from scan stitching on (after the changes to
scan stitching and the clock-tree stage), and its recovery pass and the stages after it again after the
last change to the recovery pass (``make two-lanes-unchanged``). Both times its final DEF and netlist
matched runs/release_2_0.sha256.

Fresh checkout of the release commit
------------------------------------

A clone of commit 3bd5c8d, with build/ an empty folder, HOME an empty folder and no environment but PATH,
TMPDIR and TERM, ran two makes side by side from 11:51 UTC on 2026-12-23:

- ``make power-recovery THREADS=5 CPUS=0-4 ROUTE_THREADS=5 ROUTE_CPUS=0-4`` built releases 1.0, 1.1 and
  1.2 from nothing in 22 minutes, and ``sha256sum -c runs/releases_1x.sha256`` found their six final DEFs
  and netlists equal to the release builds.
- ``make two-lanes-spares-recovery two-lanes-recovery THREADS=10 CPUS=5-14 ROUTE_THREADS=10
  ROUTE_CPUS=5-14`` built release 2.1 and then release 2.0 from nothing in 66 minutes, with both
  equivalence proofs of each giving EQUIVALENT. Release 2.0's final DEF and netlist matched
  runs/release_2_0.sha256.

Release 2.1's rebuilt layout has the release's 115,567 standard cells, 64.3% RVT and 2.4% SLVT, and
87.9 uW of TT cell leakage. No sums of the release build were kept, so its final DEF and netlist were not
compared. Their sums are now in runs/release_2_1.sha256 (``make two-lanes-spares-unchanged``), and this
rebuild is the start database of release 2.2's ECO (runs/eco_commit_status.rst). The checkout's
``make signoff`` was not run, because the sign-off runs of releases 1.3 and 2.2 took the machine.

What failed or went unchecked
-----------------------------

- ``make signoff`` in a fresh checkout of the release commit was not run. The checkout's builds were
  (section "Fresh checkout of the release commit"), but not its five sign-off runs.
- The first recording run failed the project's hold goal (+7.6 ps at FF, goal +8 ps), which the eco
  stage's 12 ps margin mended. Sign-off reads these layouts' hold 2.4 to 2.6 ps below the flow's figure,
  and nothing in the flow measures that gap.
- The flow's final report reads -0.8 ps of hold at FF on a spare flop's scan hop that sign-off reads at
  +11.0 ps (section "Own checks"). Not traced.
- No register was left beyond the stage's bound, so the step that adds clusters at macro edges ran but
  added none, and is untried on a layout that needs it.
- The spare census's bad input covers a swapped master, a removed tie, an M1 wire and a deleted cluster.
  A spare flop on the wrong clock or in the wrong chain was not tried as a bad input.
- The metal-only fix that uses the spares is the next job. No route to a spare through V1 and above was
  tried, and no [[frozen]] configuration for it exists yet.
- As for release 2.0: the merge unit alone misses 900 ps at its measured input arrival, DRC judges 80 of
  400 windows, LVS traces metal with the SRAMs as black boxes, no global-route overflow figure can be read
  after the incremental steps, and power and drop rest on the SRAM estimate.

