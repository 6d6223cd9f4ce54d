Sign-off after the leakage pass
===============================

The whole sign-off run judged the layout after the leakage pass, built by make from the files of commit
aa971b8 (RTL of f0f3b1b), and recorded its figures in runs/signoff.csv. Its summary:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  bench        14 of 14 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  electrical   19 of 19 items passed, 360 s
    PASS  parasitics   3 of 3 items passed, 364 s
    PASS  slack        54 of 54 items passed, 369 s
    PASS  corners      14 of 14 items passed, 369 s
    PASS  macros       11 of 11 items passed, 475 s
    PASS  crossings    4 of 4 items passed, 578 s
    PASS  power        4 of 4 items passed, 597 s
    PASS  gatesim      20 of 20 items passed, 772 s
    PASS  drc          3 of 3 items passed, 786 s
    PASS  routing      6 of 6 items passed, 810 s
    PASS  rtl          7 of 7 items passed, 870 s
    PASS  ir           2 of 2 items passed, 888 s
    PASS  mutants      2 of 2 items passed, 921 s
    PASS  exceptions   3 of 3 items passed, 975 s
    PASS  constrained  26 of 26 items passed, 976 s
    PASS  clocks       24 of 24 items passed, 976 s
    PASS  sdc          30 of 30 items passed, 976 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dvf_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that matter most, from its report:

====================================  ===============================================
Figure                                Value
====================================  ===============================================
Setup slack, func, SS / TT / FF       +27.1 / +103.7 / +148.6 ps
Hold slack, func, SS / TT / FF        +20.0 / +10.7 / +2.4 ps
Setup slack, shift and capture, SS    +4.764 ns
Clock latency, skew, slew             226 ps, 19.8 ps, 52.3 ps at TT
Port-register skew                    10.1 ps
Power on the workload (TT)            55.1 mW, of it 0.67 mW leakage (estimate)
Static IR drop, VDD / VSS             1.18% / 0.81% (estimate, 2 mW a macro)
Cells                                 55,397 synthesized, 61,256 placed
Utilization after routing             55.3%
Router and DRC violations             0 and 0 (stock rules of the deck aside)
Lines, branches, mutants              99.6%, 99.6%, 28 of 30 and 18 of 20
Bench                                 event_cycles 373, vertex_latency_cycles 431
====================================  ===============================================

The project's own checks ran on the same layout (``make checks clock-report`` with the netlist after the
leakage pass): every one of the eight chains shifted and the 168 memory isolation bits captured; no
control output or valid bit was unknown after reset, on the RTL and on the netlist; the Vt mix was SLVT
19.5%, LVT 44.5% and RVT 36.0% of 61,256 cells; and the clock report gave core_clk at 222.1 ps and cfg_clk at
227.1 ps of mean insertion at SS (128.2 and 135.8 ps at FF), with port registers within 10.3 ps of the mean.

Thin points: hold at FF has only 2.4 ps; the SRAM timing, power and drop rest on typical-only or
estimated data; DRC leaves the deck's stock rules aside and ran on 46 of 228 windows; LVS traces metal
with the SRAMs as black boxes. This run was made in the working build folder, whose stages make had built
from the committed files.

``make signoff`` then ran as one command in a fresh checkout of commit 8394742, with an empty home folder.
It rebuilt the layout from the RTL in 38.7 minutes with the sign-off run, gave a DEF after the leakage pass
identical to the one above, and ended:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dvf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SCAN PASS: 8 chains, 5249 shift and capture cycles
    XCHECK PASS: 3 events, 29 records, 253 cycles
    vt mix: PASS
    clock report: passed

The lock check is not applicable there, because a fresh checkout has no locked files beside it; the
working run compared them and passed.
