Two lanes: first synthesis, placements and the first full pass
==============================================================

These runs took release 1.1's patched RTL to two lanes as dvf_top_two_lanes, placed it, found what drove
the SLVT share, and carried the layout through to the GDS and the sign-off command. Slacks are func mode
at SS with scan flops, clock gates, 5% OCV and 28 ps of uncertainty, on placement estimates unless a
line says otherwise. Units are counted by the registers that each cell's output reaches.

First synthesis
---------------

The first synthesis took release 1.1's patched RTL with NUM_LANES = 2 and no other change. It gave
97,221 cells and 21,357 registers before scan (16,157.5 um^2), against the trial's 96,090. Giving each
unit its own copy of the registered core reset added six registers (21,363).

==========================  =============  ==============  ==============
Unit                        Trial          First           Final RTL,
                                           synthesis       LVT alone
==========================  =============  ==============  ==============
Lane 0                                     33,857          36,324
Lane 1                                     33,413          36,360
Merge and sort              20,719         19,956          24,507
Conditioner                 6,858          6,428           7,151
Control                                    1,196           1,234
Event buffer                               868             872
AXI slave and registers     707            818             825
Pair generator                             668             665
Whole slice                 96,090         97,221          107,969
==========================  =============  ==============  ==============

The trial's figures are those of runs/lane_count.rst (the lane alone there, 34,695, was at one lane). The
units come from ``flow/vt_by_unit.py`` on each netlist, which leaves 15 and 22 cells that reach no
register. The final RTL holds the reset copies and the merge unit's changes, and is synthesized in LVT
alone (below). It has 10.3% more cells than the first synthesis, because synthesis now builds for the
real clock, as the next sections show.

The first synthesis missed the clock by 162 ps on its layout estimate, with the last stage of the hx
divider as the latest path. Once the dividers took one bit a stage (P2 below), the merge table's update
loop was the latest path, from u_merge.u_table.entry_score[40] to entry_score[6], 124 ps short (the log
lines are in tools/README.rst). Under a clock that one path cannot reach, synthesis aims at what it can
reach, so the whole design was built for a period of 1,050 to 1,090 ps. The lane's subtractors came out as ripple chains of full adders. A
placed root stage shows the pattern, five FAx1 carries, six OAI21 and nine FAx1 carries in series, every
cell in SLVT.

Placements
----------

Each row is a placement through scan stitching and repair, read by the placed report and by
``flow/vt_by_unit.py``. Rows marked as an experiment were run in a scratch build and are not part of the
flow.

====  ==============================================  ========  ======  ======  ======  ======  =======
Run   What changed                                    WNS (ps)  SLVT    Lanes   Merge   Cond.   Cells
====  ==============================================  ========  ======  ======  ======  ======  =======
P1    first RTL, lane anchors held at both ends       -2.9      30.3%   31.0%   35.0%   23.1%   108,174
P2    dividers one quotient bit a stage (+10          +11.9     28.0%   25.9%   40.2%   26.1%   112,511
      cycles, +6,910 registers)
E1    P2 with repair in LVT first (experiment)        +11.9     27.3%   25.8%   38.8%   19.8%   110,342
E2    E1 with a radix-4 root stage and two split      -18.7     27.4%   25.0%   41.5%   20.0%   112,900
      score and chord stages (experiment)
E3    E1 with synthesis told to ignore the merge      -596      27.0%   22.2%   53.8%   10.0%   108,890
      table's loop (experiment)
E4    E1 with synthesis in LVT alone (experiment)     +31.7     22.3%   21.3%   31.0%   15.9%   112,128
P3    dividers back at two bits, synthesis in LVT     +12.0     20.5%   22.4%   21.6%   8.8%    108,333
      alone, repair in LVT first
P4    P3 with the merge loop shortened (final RTL)    +42.8     7.1%    6.2%    12.4%   1.0%    111,345
====  ==============================================  ========  ======  ======  ======  ======  =======

P1 placed the lanes in their stripes only once the candidate registers were held at the east end too. With
the broadcast copies alone held at the west end, lane 0 spread into the west band (x from 21 to 142 um at
the 10th and 90th percentiles of its registers) and pushed the conditioner north of the track pins.

What took the SLVT
------------------

With every SLVT cell of P1 put back to LVT, the placed design missed by 231 ps. Every lane stage missed
by 180 to 230 ps (root remainder -231, setup ex_numerator -221, hx_dividend -219, divider states -215,
score terms -208), and so did the merge table's entry scores (-213). The lane was not short of pipeline
stages: at one lane, release 1.0's lane took 28.3% SLVT at placement too. The cause was the synthesis of
the whole block for a period that the merge loop set, and two flow habits that spent SLVT early:

- Synthesis with both Vt libraries put 19% of the cells in SLVT before any layout existed.
- Repair at placement swapped Vt first, because it is the cheapest move, and took the block from 19% to
  28%.

E3 shows the first part: with the merge loop out of synthesis's sight, the lanes dropped to 22% and the
conditioner to 10%, while the merge unit itself went to 54%. E4 and P3 show the second: synthesis in LVT
alone and repair in LVT first gave 20.5%. P4 adds the shortened merge loop: synthesis then missed the
clock by only 38 ps on its estimate (the port path of trk_ready), and the block placed at 7.1% SLVT with
42.8 ps of setup slack. The divider split and the radix-4 root of P2 and E2 cost registers or latency
for a point or less, so both were taken out again, and the lane keeps release 1.x's stages
(LANE_LATENCY 37, latency 415 cycles at two lanes).

The merge unit alone
--------------------

``make two-lanes-merge-synth`` synthesizes dvf_merge_sort at two lanes alone, in LVT, with the block's
uncertainty and derate (constraints/units/merge_sort.sdc). The unchanged RTL missed 924 ps: its estimate
was 2 ps short, its worst path ran from the shadow ports (-85.3 ps) and the worst loop path from
entry_score[120] to entry_score[131] (-21.3 ps), in 21,468 cells. Holding the pairwise order as state
grew the unit to 33,407 cells and about 1,046 ps. The final RTL (doc/two_lanes.rst) meets::

    cells 22972
    registers 1624
    area 2961.344
    worst slack 5.5840

at 900 ps, which leaves about 30 ps at 924 ps. Built for 924 ps instead, synthesis gives the margin back
as area and reads -18.9 ps, so the target builds at 900 ps. The run fails on a negative slack, and
``make two-lanes-merge-synth-case`` shows it failing at 700 ps.

Outline
-------

The floorplan script derives the outline from the scan netlist of the final RTL (17,477.5 um^2 of cells
and 1,472.4 um^2 of macros)::

    outline: cells 17477.5 um2, macros 1472.4 um2, core 242.784 x 150.120 um, die 247.104 x 154.440 um

=========================  =========================================
Figure                     Value
=========================  =========================================
Die                        247.104 x 154.440 um, 38,162.7 um^2
Core                       242.784 x 150.120 um, from (2.16, 2.16)
Rows                       556 of 0.27 um, on the SRAMs' M4 pin grid
Utilization at placement   52.4% (floorplan check)
Lane anchors               lane 0 at y 114.75 um, lane 1 at y 39.69 um,
                           west end x 70.69 um, east end x 192.87 um
=========================  =========================================

The floorplan check on the final layout reads::

    outline: die 247.104 x 154.440 um, 1.6000 times as wide as tall
    utilization at the start of placement: 52.4 %
    floorplan check: passed

First full pass
---------------

Two passes went to the GDS. The first (P3's netlist, before the merge loop was shortened) took the flow
through every stage and showed that it closes at this size: setup +22.5 ps at SS and hold +10.0 ps at FF
on extracted wires after the ECO stage, but the leakage pass left 20.8% SLVT and took the TT leakage of the
cells only from 351.8 to 311.3 uW. The second pass, on the final RTL, is the derivative's first full pass.
Synthesis to GDS ran 43 minutes on twelve cores, including a leakage pass that was stopped and started
again with its SLVT step, and the clock-tree stage took 12 of them.

=================================  ===================  ===================  ===================
Stage                              Setup, SS (ps)       Hold, FF (ps)        SLVT
=================================  ===================  ===================  ===================
Placement, estimates               +42.8                -7.6 (not repaired)  7.1%
Clock trees and repair             +27.2                +9.7                 12.5%
Global routes and repair           +13.9                +10.0                6.4%
Detailed routes, extracted (ECO)   +14.0                0.0, 219 ends under  6.4%
                                                        10 ps
After the ECO stage                +14.0                +9.6, 5 ends under   6.4%
                                                        10 ps
After the leakage pass             +10.2                +9.6                 2.85%
=================================  ===================  ===================  ===================

The first global routes overflowed on 2,264 gcell edges, and the router's own passes brought that to one
track on one edge, in the merge unit's band (x 197 to 213 um, y 106 um). After repair, incremental routing
reported an overflow of 133 and rerouted the nets around it. It prints no figure after that pass, and
detailed routing then finished with no violations. The clock-tree stage put the cfg_clk tree 29.6 ps
behind core_clk's at SS (core_clk insertion 265.2 ps, spread 16.7 ps over 21,276 registers).

The leakage pass moved 4,051 SLVT cells with slack to LVT, then swapped 41,732 cells to RVT (2,027 given
back on the way)::

    RVT share                           0.01%       36.00%
    LVT share                          93.65%       61.15%
    SLVT share                          6.35%        2.85%
    TT leakage, cells (W)           0.0001917    0.0001183
    func_slow setup wns (ps)             14.0         10.2
    func_fast hold wns (ps)               9.6          9.6

The own checks on the final netlist and database (``make two-lanes-checks``) all pass: scan shift and
capture through the eight chains (9,134 cycles, chains of 3,038 or 3,039 flops on core_clk and 239 on
cfg_clk), the four-state runs after reset on the RTL and the netlist, the Vt mix (RVT 36.0%, SLVT 2.9%),
the clock report (the 147 port registers of core_clk within 7.6 ps of the clock's mean at SS and
10.9 ps at FF) and the
floorplan check.

Beside release 1.2, per lane:

==============================  ====================  ====================  ====================
Figure                          Release 1.2, one      Release 2.0, two      Release 2.0, a lane
                                lane
==============================  ====================  ====================  ====================
Hold buffers                    1,773                 4,389                 2,195
SLVT share                      9.25%                 2.85%                 ---
RVT share                       60.86%                36.00%                ---
TT leakage of the cells         72.3 uW               118.3 uW              59.2 uW
Power on the workload, TT       53.34 mW (est.)       90.8 mW (est.)        45.4 mW (est.)
Standard cells                  59,407                115,938               57,969
==============================  ====================  ====================  ====================

A lane's figure is half of the block's. The power is the sign-off run's: its table of instance power (76.6 mW
of cells, 6.3 mW of SRAM Liberty) and the 8 mW that the specification takes for the four SRAMs, as release
1.2's 53.34 mW is made. The hold buffers are the instances named hold* in the final DEF. The derivative's clock-tree, global-route
and ECO stages mend hold only at endpoints under the margin, yet it carries more a lane than release 1.2
after its recovery removed 2,827. A census of which endpoints need them was not run on this layout.

The sign-off run
~~~~~~~~~~~~~~~~

``signoff run signoff/dvf_top_two_lanes.toml`` ran in full on this layout at commit 288459e's flow (the
configuration without its die-area goal, which joined at the freeze), in 167 minutes with three jobs on
twelve cores and the CI run beside it for 23 of them. Its summary, without the notes::

    PASS  lock, size, structure, design, crossings, lvs, equiv, grid, placement, bench, power, rtl, macros,
          ir, coverage, parasitics, slack, corners, gatesim, routing, drc, mutants, exceptions, constrained,
          clocks, sdc, goals
    FAIL  electrical   16 of 19 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for dvf_top_two_lanes: run once with --record, and commit it
    figures: bench_event_cycles=364 bench_event_tracks=36 bench_cycles=3129 bench_vertex_latency_cycles=415
        synth_cells=1.0796e+05 die_area_um2=38163 core_area_um2=36447 cell_area_um2=18215
        wire_length_um=6.0926e+05 power_mw=90.835 period_ns=0.924 setup_slack_ns=0.013893
        hold_slack_ns=0.008488 timed_endpoints=1.2996e+05 exceptions=6 excepted_endpoints=0
    SIGNOFF FAIL dvf_top_two_lanes (not signed off): 27 passed; failed: electrical, record; not applicable:
        frozen, antenna, rebuilt, levels, faults

A recording run is a whole run, 2.8 hours here, so the record check stays in signoff/pending for the
release's second part.

The worst slacks in the run's reports were +13.9 ps for setup and +23.6 ps for hold at SS in func mode,
+8.5 ps for hold at FF, and +4.69 ns for setup in shift and capture. The static drop read 1.15% on VDD and
1.10% on VSS (estimates, 2 mW a macro), against release 1.2's 1.24% and 0.82%.

The electrical check failed on slew, in every mode at SS::

    FAIL  electrical   16 of 19 items passed, 4894 s
            fail slew/func/SS: 53 pins over; worst scan_en_buffer_0_79/A 0.3862 ns (at most 0.32)

All 53 pins lie on the scan-enable tree, behind four drivers: two of the tree's level-1 buffers, which
repair had sized down from BUFx4 to BUFx2 with 32 loads each, and two INVx1 that repair added (rebuffer5704
and rebuffer5900, 6 loads each). The leakage pass then swapped all four to RVT, because it judges slack
and not slew, and scan_en is a constant in every timed mode, so no slack moved. Release 1.x's smaller
tree kept within the limit with the same flow. The miss stands in signoff/pending. The fix, for the
release's second part, is to keep the tree out of the downsizing and the Vt swaps.

The mutant check passed at 96.7% of all mutants and 90.0% of the control mutants by the top bench. Its
three survivors are of the classes that runs/function.rst explains for release 1.x, where no port can show
them: the read register of a z memory wrapper after a write to a bank that is read again before any lane
uses it (survivor 16), a lost reset of vtx_last (93) and a lost reset of a lane's pair tag (106). The
fourth survivor of release 1.x, ``rank[i] + 1`` in the merge table, is gone with the rank count. Coverage
was 99.7% of lines and 99.6% of branches by the top bench alone, and the DRC check judged 80 of the die's
400 windows.

What failed or went unchecked
-----------------------------

- The first placement took 30.3% SLVT, over the limit. The flow's clock-tree stage stops above 25%, so
  that placement could not have gone further.
- Splitting the dividers (P2) and the radix-4 root with two split stages (E2) each gained a point of SLVT
  or less for 6,910 registers and 10 cycles, or 605 registers and a cycle, and were dropped.
- The merge unit with its pairwise order held as state was larger and slower than the unchanged unit.
- Without the candidate registers held at the east end, lane 0 spread into the west band.
- The first full pass's leakage pass took TT leakage only from 351.8 to 311.3 uW, because a fifth of the
  cells stayed in SLVT. The SLVT step of the leakage pass followed.
- The build's own settings file was first read whenever its variable existed. Make exports it empty for
  release 1.x, so the floorplan stage of release 1.0 stopped in a fresh checkout until the settings read
  it only when one is named (commit 99d1d6a). No 1.x build was recorded before that.

Not checked here: the hold census of the derivative's buffers, the overflow after the last incremental
rerouting of global routes (detailed routing is clean), the merge unit's SLVT at placement on its own, the
input delay of 150 ps that the merge unit's constraints assume, and the hand-off views, which the
release's second part writes.
