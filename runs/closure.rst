Closure: the outline at 1.6 : 1 and the ECO stage
=================================================

The first sign-off pass left two faults in the layout. The die was 187.704 x 117.72 um, 1.594 times as
wide as tall, because the floorplan moved the row count to meet the SRAMs' M4 pins and then took the
width from the area. And hold at the fast corner rested on 2.4 ps, because every hold repair ran on
placement or global-route estimates and sign-off's extraction then took 7.6 ps of the 10 ps margin.

Causes and fixes
----------------

- Outline. The floorplan keeps the pin-aligned height (420 rows) and sets the die width to 1.6 times the
  die height on the site grid, 188.352 um or 3,488 sites. Utilization at the start of placement is then
  52.2%. The floorplan check holds the ratio to one site, and ``make floorplan-check-case`` shows a die
  two sites wider refused::

      FAIL outline: die is 188.460 x 117.720 um, 1.6009 times as wide as tall, target 1.6 within one site

- ECO stage. ``flow/eco.tcl`` now runs between detailed routing and fill. It extracts the routed wires
  with the kit's rules, times func, shift and capture at SS and FF, repairs setup to 5 ps and hold to
  10 ps, legalizes only the new and resized cells, and routes again only the nets whose pins changed.
  On this layout 98 endpoints were under the hold margin at FF: 68 in the lane's delay lines, 12 in its
  divider u_ex_divider, and one on the write data of a z memory, with 55 of the 98 on scan inputs. The
  worst before and after::

      before  gen_lane[0].u_lane.u_centre_tail_delay.line[3][41]$_DFF_P_/SI     +8.5 ps
      after   gen_lane[0].u_lane.u_centre_delay.line[1][23]$_DFF_P_/SI          +10.1 ps

  The repair added 1,026 hold buffers and resized 36 cells (+0.7% of cell area), and 2,124 nets were
  routed again, to zero router violations. Nothing was left under either margin.
- The tree stage balanced cfg_clk against core_clk with a command of the layout tool's own. It now uses
  the flow's procedure on OpenSTA's arrival report, which gives the same mean to 1e-6 ps.

ECO stage
---------

From ``build/dvf_top/reports/eco.txt``, extracted wires, worst of the three modes:

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
Setup, SS                       +15.8 ps     +15.8 ps
Hold, SS                        +18.8 ps     +23.6 ps
Hold, FF                        +8.5 ps      +10.1 ps
Endpoints under 10 ps hold, FF  98           0
core_clk insertion, SS          222.2 ps     222.2 ps
core_clk spread, SS             15.9 ps      15.9 ps
cfg_clk from core_clk, SS       +5.6 ps      +5.6 ps
cfg_clk from core_clk, FF       +7.9 ps      +7.9 ps
==============================  ===========  ===========

Both trees kept their insertion and spread to 0.1 ps. The leakage pass that
follows kept hold at FF at +10.0 ps in the flow's timing.

Sign-off before and after
-------------------------

``make signoff`` ran as one command in a fresh checkout of commit c49af86, with an empty home folder. It
rebuilt the layout from the RTL through the ECO stage and the leakage pass in 32.9 minutes with the
sign-off run, and ended::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dvf_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN PASS: 8 chains, 5249 shift and capture cycles
    XCHECK PASS: 3 events, 29 records, 253 cycles
    vt mix: PASS
    clock report: passed

The three four-state runs of the top bench (``make xcheck-bench``) passed as well. The goal die_area_um2
read 22,173 against its bound of 22,173 um^2. The layout after the leakage pass was the same DEF as the
working build's, and runs/signoff.csv was then recorded from a sign-off run on it.

==========================================  ==========================  ==========================
Figure                                      Before (8095563)            After (c49af86)
==========================================  ==========================  ==========================
Die                                         187.704 x 117.72 um, 1.594  188.352 x 117.72 um, 1.600
Die area                                    22,096.5 um^2               22,172.8 um^2
Utilization at the start of placement       52.4%                       52.2%
Setup slack, func, SS                       +27.1 ps                    +21.5 ps
Hold slack, func, SS / FF                   +20.0 / +2.4 ps             +23.5 / +9.6 ps
Static IR drop, VDD / VSS (estimate)        1.18% / 0.81%               1.25% / 0.85%
Power on the workload, TT (estimate)        55.1 mW                     55.0 mW
Cells placed                                61,256                      62,113
Utilization after routing                   55.3%                       55.3%
SLVT / RVT share after the leakage pass     19.5% / 36.0%               18.4% / 36.0%
TT leakage of the cells, before and after   177.1 to 149.0 uW           171.2 to 143.1 uW
Wire length                                 301,182 um                  296,150 um
Mean insertion, core / cfg, SS (own check)  222.1 / 227.1 ps            222.2 / 227.8 ps
Mutants caught                              28 of 30, 18 of 20          28 of 30, 18 of 20
==========================================  ==========================  ==========================

Setup at SS came out 5.6 ps lower. After repair on global routes it was where it stood before (+15.3
against +15.2 ps in the flow's timing), and the difference arose in detailed routing of the new
placement. The worst path is a quotient stage of the lane's divider (``u_ex_divider.divisor_stage[5][0]``
to ``g_stage[6].state_b[33]``), which the ECO did not touch, since it lay above the 5 ps margin. Sign-off's
FF hold is 0.5 ps under the flow's, against 7.6 ps before the ECO stage.

Open: the trees are still built and balanced on placement estimates; the ECO reports them on extracted
wires, and they are within 15.9 ps of spread and 5.6 ps of each other at SS, but it does not rebalance
them. Hold at FF is +9.6 ps at sign-off, under the flow's 10 ps aim by the difference between the two
extractions.
