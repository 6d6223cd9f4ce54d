Lane count and the first placement
==================================

The lane count was set after the first synthesis of the whole RTL, as the plan asks: to the value that
comes nearest the requirements' 48,000 cells before scan.

Trial syntheses of the units at the slow corner gave these counts before scan:

=====================  ===========  ========================================================
Unit                   Cells        Note
=====================  ===========  ========================================================
Lane                   34,695       four 20-bit dividers (13,200) and a 25-bit root (2,600)
Merge and sort         11,910       at one lane; 20,719 at two lanes, 34,736 at three
Conditioner            6,858        at 924 ps; 8,738 when each stage is held to 550 ps
AXI slave, registers   707
Whole slice, 2 lanes   96,090       synthesis of the flow, registers kept
Whole slice, 1 lane    55,406       synthesis of the flow, registers kept
=====================  ===========  ========================================================

One lane comes to 55,406 cells and two to 96,090, so NUM_LANES = 1 is nearest 48,000, and the event limit
is 26 tracks. The lane is twice its estimate because every divider keeps its full 20-bit quotient with a
remainder register a stage, and because each flop with an inverting output costs an inverter where synthesis
keeps register polarity. The merge unit at two lanes also missed 924 ps in LVT (937 ps was its fastest), which
one lane avoids.

The two-lane design also placed, with WNS +8 ps, but repair raised SLVT to 29% of cells, over the 25% limit.
The one-lane design placed at 52.4% utilization on a die of 187.76 x 117.45 um (aspect 1.599), larger than the
plan's 160 x 100 um because the cells average 0.16 um^2 against the planned 0.12. After the scan swap,
stitching and repair it holds 57,236 cells and 23.2% SLVT, with func setup WNS +45.6 ps and TNS 0 at the slow
corner with ideal clocks. The worst paths lie in the conditioner's reciprocal, then in the lane's root and
divider stages. Hold was not repaired at this stage (-10.5 ps with ideal clocks).

Before these runs the RTL was still being written; placements of earlier versions missed by 168 and 409 ps in
the divider, root and merge-table stages, which were then split.

Not checked here: routing, hold with a clock tree, the fast corner, and the shift and capture modes.
