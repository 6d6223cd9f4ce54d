Release 1.2: power and area recovery
====================================

The recovery pass of doc/power_recovery.rst ran on release 1.1's final database. The layout figures come
from ``make power-recovery`` at commit 0d83a3d, whose stage reports are build/dvf_top_recovery/reports/
recovery.txt, eco.txt and leakage.txt, on extracted wires. The sign-off figures come from the recording
run of ``signoff/dvf_top_recovery.toml`` on that layout. Power rests on the SRAMs' 2 mW estimate and
their typical-only Liberty, so every power total is an estimate.

Recovery stage
--------------

From build/dvf_top_recovery/reports/recovery.txt:

=============================  ===========  ===========
Figure                         Release 1.1  Recovered
=============================  ===========  ===========
RVT share                      36.00%       61.11%
LVT share                      45.69%       30.49%
SLVT share                     18.31%       8.40%
Standard cells                 62,222       59,396
Hold buffers                   4,589        1,762
Cell area                      10,001.4     9,781.2 um^2
TT leakage of the cells        143.0 uW     66.7 uW
Setup, func, SS                +12.1 ps     +7.6 ps
Hold, func, FF                 +10.0 ps     +10.5 ps
Hold, func, SS                 +23.6 ps     +23.6 ps
=============================  ===========  ===========

The swaps ran in the plan's order, each class in batches by slack::

    SL   to L    registers    1263 candidates,   1161 swapped,   227 given back on the way
    SL   to L    logic       10109 candidates,   5239 swapped,  8385 given back on the way
    L    to R    logic       29303 candidates,  15175 swapped, 27943 given back on the way
    L    to R    registers    4696 candidates,   1478 swapped,  5779 given back on the way
    down to smaller logic        2317 candidates,    152 swapped,  3488 given back on the way
    down to smaller registers     516 candidates,     21 swapped,   565 given back on the way
    hold buffers removed: 2827 of 4589 in 3673 chains; kept whole: 111 chains into SRAMs, 49 coupled to another chain, 0 not timed
    _065537_: INVx1_ASAP7_75t_R with 14 loads to INVx3_ASAP7_75t_R, slew at SS 198.5 -> 76.9 ps
    core_rst_n: 4 of 9 loads of core_rst$_DFF_P_ behind core_rst_n_load_buffer8364
    cells resized: 21506, moved: 1, nets routed again: 3018

A cell is counted each time a batch gives it back, so the counts of given-back cells can exceed the
candidates. 2,827 of the census's 3,186 removable hold buffers went. The rest lie on chains into SRAM
inputs or on chains whose worst path runs through another chain, which the stage keeps whole, or on paths
that the stage's 2 ps guard keeps, which the census did not apply. Downsizing found little, because the
swaps before it had spent most of the slack that it needs: 173 of 2,833 candidates took a smaller drive.

The configuration reset inverter went from INVx1 to INVx3, and four loads that the 1.1 patch hung on the
registered core reset itself went behind one new BUFx2 beside the register. The INVx3 is wider than the
INVx1, so legalization moved it off its old site. It is the one start cell that the stage moved. The
timing stage's repair moved three more that it resized (_067352_, _083476_ and rebuffer3100), which makes
the four moved cells of the frozen check.

The recovered database was proved equal to release 1.1's patched synthesis after the stage and again
after the leakage pass (EQUIVALENT both times, build/dvf_top_recovery/equivalence_recovery and
equivalence).

Timing stage
------------

The block's ECO stage then ran on extracted wires, with a setup margin of 13 ps for this pass (see the
last section for why not 10). From build/dvf_top_recovery/reports/eco.txt and leakage.txt:

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
Setup, func, SS                 +7.6 ps      +11.9 ps
Hold, func, SS                  +23.6 ps     +23.6 ps
Hold, func, FF                  +10.5 ps     +9.6 ps
Cells added, resized or moved   ---          677
Nets routed again               ---          2,670
core_clk insertion, SS          221.9 ps     221.9 ps
core_clk spread, SS             16.6 ps      16.5 ps
cfg_clk from core_clk, SS       +6.3 ps      +6.3 ps
RVT, LVT and SLVT shares        61.11%,      60.86%,
                                30.49%,      29.89%,
                                8.40%        9.25%
TT leakage of the cells         66.7 uW      72.3 uW
==============================  ===========  ===========

The repair swapped 633 cells to a faster Vt and resized 33, which took setup from +7.6 to +12.98 ps on
its own wire estimate, and to +11.9 ps once the 2,670 nets were routed again and extracted. The faster
cells took hold slack from one path at FF, so hold repair added 11 buffers. The stage's report shows
that end (gen_lane[0].u_lane.u_ex_divider.g_stage[7].state_a[22]) at +9.6 ps, 0.4 ps under the flow's
aim of 10 ps and within the goal. The stage raised TT leakage of the cells by 5.6 uW. The leakage pass then
found RVT at 60.86% and swapped nothing. The clock trees are release 1.1's, and their insertion moved by
0.1 ps.

Worst paths, before and after
-----------------------------

From the flow's timing reports of release 1.1 (build/dvf_top_vtx_limit/reports/eco_after.*) and of the
pass (build/dvf_top_recovery/reports/eco_after.*), at SS for setup and FF for hold::

    setup 1.1  u_merge.u_table.entry_score[133]$_DFF_P_
               -> u_merge.u_emit.vtx_last$_DFF_P_                                                       +12.1 ps
    setup 1.2  gen_lane[0].u_lane.u_score.x_1[0][4]$_DFF_P_
               -> gen_lane[0].u_lane.u_score.r2_2[0][24]$_DFF_P_                                        +11.9 ps
    hold  1.1  gen_lane[0].u_lane.own_circle[33]$_DFFE_PP_
               -> gen_lane[0].u_lane.u_centre_delay.line[1][23]$_DFF_P_                                 +10.0 ps
    hold  1.2  gen_lane[0].u_lane.u_ex_divider.divisor_stage[7][6]$_DFF_P_
               -> gen_lane[0].u_lane.u_ex_divider.g_stage[7].state_a[22]$_DFF_P_                       +9.6 ps

Sign-off's worst paths on the recovered layout, from the recording run::

    setup/func/SS  0.017301 ns, gen_lane[0].u_lane.u_sqrt.g_stage[7].root_q[3]$_DFF_P_/QN
                   to gen_lane[0].u_lane.u_sqrt.g_stage[8].g_carry.remainder_q[17]$_DFF_P_/D
    hold/func/FF   0.008862 ns, gen_lane[0].u_lane.u_hx_divider.g_stage[9].state_b[20]$_DFF_P_/QN
                   to gen_lane[0].u_lane.u_hx_divider.g_stage[9].state_b[31]$_DFF_P_/SI
    hold/func/SS   0.022505 ns, the same path

Release 1.1's release run gave +21.5 ps of setup at SS and +9.6 ps of hold at FF (README).

Power
-----

``make power-census`` split the recording run's instance power in the same way as the plan did for
release 1.1's release run (build/dvf_top_recovery/reports/power_census.txt). Totals in mW, at TT on the
workload activity. The SRAM rows are Liberty and the 2 mW estimate, and are the same in both.

===========================  ===============  ===============  ==============  ==============
Class                        Cells, 1.1       Cells, 1.2       1.1             1.2
===========================  ===============  ===============  ==============  ==============
Clock network                268              268              5.70            5.68
Registers                    12,460           12,460           22.74           22.20
Combinational logic          49,494           46,679           12.48           11.35
SRAMs, Liberty               4                4                6.11            6.11
SRAMs, estimate                                                8.00            8.00
Total                        62,226           59,411           55.03           53.34
===========================  ===============  ===============  ==============  ==============

==================  ==============  ==============
Unit                1.1             1.2
==================  ==============  ==============
gen_lane[0]         28.63           27.29
u_buffer (SRAMs)    6.60            6.57
u_merge             3.02            2.83
u_conditioner       2.12            2.04
u_control           0.44            0.43
u_pair_gen          0.35            0.33
u_regs              0.16            0.16
core_clk tree       5.60            5.58
cfg_clk tree        0.10            0.10
SRAM estimate       8.00            8.00
==================  ==============  ==============

The pass saved 1.69 mW (3.1%), against 1.85 mW in the plan's estimate, and 0.06 mW inside the goal.
Internal power fell from 32.74 to 31.40 mW and switching from 13.62 to 13.35 mW. The registers gave
0.54 mW, mostly SDFHx1 flops now in RVT (8,954 of them), and the logic gave 1.13 mW, of which the removed
hold buffers are about 0.57 mW (the 1,773 left draw 0.28 mW, against 0.85 mW for 4,589). Repairing
setup to 13 ps instead of 10 ps cost 0.07 mW (53.271 mW in the run that failed its setup goal).

Sign-off
--------

The recording run of ``signoff/dvf_top_recovery.toml`` at commit 0d83a3d gave SIGNOFF PASS, 29 checks
passed, with every goal met:

==================  ===========  =========  =========
Goal                Release 1.1  Bound      1.2
==================  ===========  =========  =========
power_mw            55.03        <= 53.4    53.341
cell_area_um2       10,001.4     <= 10,001  9,781.9
setup_slack_ns      0.021459     >= 0.010   0.017301
hold_slack_ns       0.009626     >= 0.008   0.008862
cells_removed       ---          <= 3,186   2,827
cells_moved         ---          <= 20      4
cells_added         ---          <= 500     12
==================  ===========  =========  =========

The frozen check found no change to ports, pins, pin order, outline, logic, clock tree or placement
outside the 2,831 listed names, and none of them unused. The equivalence check passed against release
1.1's patched synthesis, with the scan outputs left out and scan_en at 0. Static drop is 1.24% on VDD
and 0.82% on VSS, estimates as for release 1.1. Coverage is 99.65% of lines, and the mutants are 28 of
30 and 18 of 20 caught, as for release 1.1, since the RTL and the bench are the same. The own checks of
the same layout (``make signoff``'s list) passed: scan shift and capture through all eight chains, the
four-state runs after each reset on RTL and netlist, the Vt mix (SLVT 9.25%, RVT 60.86%), the clock
report, the floorplan check, the leakage bound (72.3 uW, at most 100 uW and 70% of 143.0 uW), and the
frozen exceptions written again and compared with the committed list.

Release run
-----------

``signoff run signoff/dvf_top_recovery.toml --release`` in a fresh checkout of commit b087d37, whose
``make power-recovery`` gave the same DEF as the working build (equal SHA-256), passed with nothing
open: SIGNOFF PASS, 30 checks passed, the record check among them with all 17 recorded figures equal.
Its figures are those of the recording run above.

``make signoff`` in the same checkout then ran the whole sign-off of all three releases and the own
checks on each, and every status file read 0::

    SIGNOFF PASS dvf_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dvf_top_vtx_limit: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dvf_top_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
    frozen_except: 0 new flops, 2827 removed, 4 moved

Hand-off views
--------------

``make handoff`` at commit 0d83a3d held the slow view to the port budgets. The arcs inside the block,
after the tree's own delay, against release 1.0 (runs/release.rst) and 1.1 (runs/eco_vtx_limit.rst)::

    port group            1.0       1.1       1.2      limit
    trk_* inputs setup    264.7     265.7     265.1    296 ps
    trk_ready             157.5     190.7     156.6    296 ps
    vtx_* outputs         286.3     323.5     278.6    481 ps
    s_axi_* inputs        562.2     549.9     549.5    990 ps
    s_axi_* outputs       442.5     529.7     460.0    990 ps

The reset inverter and the buffer on the core reset's own loads brought trk_ready and the vertex outputs
back to release 1.0's. The AXI outputs are 70 ps faster than release 1.1's and stay 18 ps over release
1.0's. We have not traced those 18 ps.

What failed on the way
----------------------

- The first runs of the recovery stage stopped when a path still failed with every swap of a batch taken
  back. The path had sat on its floor before the batch, and an update of the timing elsewhere moved it
  by a rounding step. The floors are now read with a tolerance of 0.1 ps, and such a path lowers its own
  floor by at most 0.5 ps.
- A whole sign-off of an earlier version of the stage passed every goal (53.29 mW, 9,781.0 um^2, setup
  +10.6 ps, hold +9.9 ps), but its slow view kept release 1.1's port arcs (trk_ready 191.0 ps, vertex
  outputs 322.9 ps). Sizing the reset inverter had not been enough, because the vertex limit's patch had
  also joined loads to the registered core reset's own output, whose load grew from 8.2 to 21.4 fF. The
  stage now puts those loads behind a buffer, and its check that every cell was in the start database
  learned the new buffer.
- The recording run at commit 8f52dc7 gave SIGNOFF FAIL on one goal, setup_slack_ns at 0.008701 against
  0.010 (gen_lane[0].u_lane.u_hx_sign_delay.line[26][0] to gen_lane[0].u_lane.u_score.pass_1[1]). Power was
  53.271 mW and hold 0.009491 ns. The timing stage's repair, at a margin of 10 ps, had stopped at +9.9 ps
  on its own estimate of the changed wires, and the routed result read +8.8 ps. The margin is now 13 ps,
  and the repair options are an input of the stage, so that a change to them redoes it.
- Downsizing by slack, which the plan measured at 0.61 mW with every candidate taken, took 173 cells,
  because the Vt swaps before it had spent the slack. We did not measure its share of the saving.
- In an analysis session on release 1.1's final database, on extracted wires, ``repair_timing
  -recover_power 100`` changed no cell of the 371,229 instances (its table took no step), so the stage
  swaps and sizes by its own slack test.

Not run: the hold census (``make hold-census``) reads the hold buffers of a release 1.1 build by their
stage of origin, and was not run on the recovered layout. The hold figures after the pass come from the
stage's report and sign-off.
