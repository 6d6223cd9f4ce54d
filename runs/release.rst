Release 1.0
===========

Release 1.0 is the layout that commit 66dcaa3 builds. That commit differs from c49af86, whose fresh
checkout ``make signoff`` passed (runs/closure.rst), only in runs/ and the layout picture, so make rebuilt
nothing between the two.

Runs
----

Both runs were made in one fresh checkout that sits beside the locked limits, with an empty home folder
and the commands pinned to eight cores.

==========================================  =======  =========================================  ========
Run                                         Commit   Verdict                                    Time
==========================================  =======  =========================================  ========
``make signoff``, rebuilt from the RTL      c49af86  SIGNOFF PASS, 29 checks; own checks pass   32.9 min
``signoff run --record`` on that layout     c49af86  SIGNOFF PASS, 28 checks; figures recorded  22.5 min
``signoff run --release``                   66dcaa3  SIGNOFF PASS, 29 checks; nothing open      22.4 min
``make handoff``, views read back and the   c49af86  pass                                       2.8 min
slow view held to the port budgets
==========================================  =======  =========================================  ========

The release run's summary::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_event_cycles=373 bench_cycles=3191 bench_vertex_latency_cycles=431 synth_cells=55500
        die_area_um2=22173 core_area_um2=20869 cell_area_um2=9984.9 wire_length_um=2.9615e+05 power_mw=55.003
        period_ns=0.924 setup_slack_ns=0.021456 hold_slack_ns=0.009626 timed_endpoints=75545 exceptions=6
        excepted_endpoints=0
    SIGNOFF PASS dvf_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the unit benches do not count. The coverage and mutant checks passed on the top bench alone,
which reached 95.2% of lines and 94.8% of branches (the note of the recording run), and the mutant check
caught 28 of 30 and 18 of 20.

Main figures
------------

===================================  ===========================================
Figure                               Value
===================================  ===========================================
Setup slack, func, SS / TT / FF      +21.5 / +107.4 / +150.5 ps
Hold slack, func, SS / TT / FF       +23.5 / +15.4 / +9.6 ps
Setup slack, shift and capture, SS   +4.73 ns
Clock latency, skew, clock-pin slew  227 ps (cfg_clk, SS), 14.9 ps, 44.1 ps (TT)
Port-register skew                   8.1 ps
Power on the workload (TT)           55.0 mW, of it 0.67 mW leakage (estimate)
Static IR drop, VDD / VSS            1.25% / 0.85% (estimate, 2 mW a macro)
Cells                                55,500 synthesized, 62,113 placed
Utilization after routing            55.3%
Router and DRC violations            0 and 0 (stock rules of the deck aside)
Lines, branches, mutants             99.6%, 99.5%, 28 of 30 and 18 of 20
Bench                                event_cycles 373, vertex_latency_cycles 431
===================================  ===========================================

The hand-off views of the same layout read back as follows (``make handoff``)::

    lef: dvf_top 188.352 x 117.720 um, 271 pins, 271 ports in the DEF
    liberty: dvf_top_ss 280 pins, 498 arc sets
    budget: trk_* inputs, 74 pins with arcs: setup inside the block at most 264.7 ps (trk_last), limit 296 ps
    budget: vtx_* outputs, 66 pins with arcs: clock to output inside the block at most 286.3 ps (vtx_valid), limit 481 ps
    spef: dvf_top_ff.spef, 67293 nets, 129 drivers without a load and 0 others without parasitics
    sta: func at ff, setup wns 152.8 ps, hold wns 10.0 ps

DRC draws 46 of the die's 228 windows at random. Five more draws on the release layout
(``signoff run --only drc --seed N`` for N = 2 to 6, about 6 minutes each) all passed, with no marker
outside the rules that stock blocks break too. Which windows the draws shared was not read out, so the
share of the die that DRC has seen is not stated.

Notes of the release run that stand: the SRAM paths, power and drop are estimates, because the macros'
views are typical only and carry no power data; DRC ran on 46 of the 228 windows (five more draws
followed, above) and leaves 13 stock rules aside; LVS traces metal with the SRAMs as black boxes; the RTL check settled 744 of 37,667 compare points
by 20,000 random cycles rather than by proof; four mutants survive (runs/function.rst).
