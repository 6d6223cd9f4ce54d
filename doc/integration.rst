Integration notes
=================

These notes are for the chip that places nine ``dvf_top`` slices, one per phi sector. The ports and
registers are specified in doc/interface.rst. Unless a figure names another run, it comes from the
release sign-off run of commit 66dcaa3, recorded in runs/release.rst. Release 1.1 adds the VTX_LIMIT
register by an ECO on that layout, and its differences are given in a later section. Release 2.0, the
two-lane dvf_top_two_lanes on its own outline (doc/two_lanes.rst), release 2.1, the same with spare
cells for metal-only fixes (doc/spares.rst), and releases 1.3 and 2.2, which mend STATUS on releases 1.2
and 2.1, have sections of their own.

Outline and pins
----------------

The block is a rectangle 1.6 times as wide as it is tall. The outline is frozen.

==================  =========================================================
Item                Value
==================  =========================================================
Die                 188.352 x 117.72 um (22,172.8 um^2), origin at (0, 0)
Core                184.032 x 113.4 um, from (2.16, 2.16)
West edge           trk_valid, trk_data, trk_last, trk_ready on M4, within
                    30% to 70% of the height
East edge           vtx_valid, vtx_data, vtx_last on M4
North edge          s_axi_*, cfg_clk, cfg_rst_n on M5, east of the SRAMs
South edge          core_clk, core_rst_n, test_mode, scan_en, scan_in,
                    scan_out on M5, east of the SRAMs
Signal layers       M1 to M7 inside the block
==================  =========================================================

The upstream track finder sits across the die, so the track input is budgeted for a long wire run (600 ps
of the 924 ps cycle outside the block). The vertex merger sits beside the east edge (415 ps outside).
The abstract LEF blocks every layer over the whole block, M8 and M9 included, apart from the supply pins.

Supply
------

M8 and M9 carry only the supply straps, and these straps are the block's supply pins. Each rail has a
1.6 um strap every 20 um on both layers, with VDD and VSS 10 um apart:

=====  =====  ===========================  ======================================
Net    Layer  Direction and count          Centre lines
=====  =====  ===========================  ======================================
VDD    M9     vertical, 9 straps           x = 17.16 + 20 k um
VSS    M9     vertical, 9 straps           x = 7.16 + 20 k um
VDD    M8     horizontal, 5 straps         y = 17.16 + 20 k um
VSS    M8     horizontal, 6 straps         y = 7.16 + 20 k um
=====  =====  ===========================  ======================================

The chip's grid must join every M9 strap of each rail along its length, as the drop analysis assumes.
Fed that way, the release run measured the block's own static drop at 1.25% on VDD and 0.85% on VSS of
0.7 V, with each SRAM taken at 2 mW. These are estimates, because the SRAM abstracts carry no power data.
The chip's 3% per rail is shared between the levels, so the chip's grid may drop at most 1.75% on VDD
and 2.15% on VSS down to the block's straps.

Clocks
------

core_clk (924 ps) and cfg_clk (1848 ps) are timed as synchronous. cfg_clk must be divided from core_clk
with its rising edges on core_clk's, and both must reach the block's pins with the same skew that the
chip's tree gives core_clk alone. Paths between the two clocks are timed in one core_clk period, so a
phase offset between the pins eats into that period. Inside the block the two trees are built to the
same insertion delay. The mean insertion from each clock pin to its registers, on extracted wires:

=========  =========  =========  =========
Clock      SS         TT         FF
=========  =========  =========  =========
core_clk   222.8 ps   162.7 ps   128.7 ps
cfg_clk    227.3 ps   169.1 ps   136.0 ps
=========  =========  =========  =========

Registers on the port paths lie within 8.1 ps of their clock's mean at SS. The timing views carry the
insertion as the clock pins' tree arcs, and the chip's tree should balance against them.

Resets and test
---------------

core_rst_n and cfg_rst_n are active low and synchronous to their clocks, with input budgets of 462 ps and
924 ps outside the block. One cycle of either is enough. cfg_rst_n is the AXI4-Lite ARESETn and must reset
the master with the slave. Asserting both together also clears the event number that the vertex records
carry. doc/interface.rst states what a reset of one domain alone does.

test_mode and scan_en are held low in operation. Scan shift runs at 10 ns on both clocks with test_mode
and scan_en high, and capture with test_mode high and scan_en low. There are eight chains from scan_in[k]
to scan_out[k]. Chains 0 to 6 hold 1,744 flops each on core_clk, and chain 7 holds 231 on cfg_clk (the
flow's floorplan check, and the scan shift check of the same make signoff run). The
chains invert, because the scan flops have an inverting output. In test mode the SRAMs are disabled and
their read data comes from isolation registers, which are in the chains.

Views
-----

``make handoff`` writes the views into build/dvf_top/handoff/ from the database after the ECO stage and
the leakage pass: the GDS, the abstract LEF, Liberty at SS, TT and FF, the final netlist, the SDC of each
mode, SPEF at the slow and fast corners, and the Vt-mix report. Each timing view is written in a session
of its own mode and corner, from the mode's constraints without driving cells: func mode at SS, TT and FF,
and shift mode at SS and FF (``dvf_top_shift_ss.lib`` and ``dvf_top_shift_ff.lib``), so that the chip can
time its scan chains through the block. The read-back check requires setup and hold arcs at every
scan_in and a clock-to-output arc at every scan_out in the shift views.
The kit has one set of extraction rules, so the two SPEF files describe the same wires. Each view is read
back once by an open tool.

The slow view is held to the port budgets (``make handoff`` on the release layout). After the tree's own
delay is taken off each arc, the track
input's setup needs at most 264.7 ps of the 296 ps that its budget leaves inside the block, trk_ready
157.5 ps of 296, the vertex outputs 286.3 ps of 481, the AXI inputs 562.2 ps of 990 and the AXI outputs
442.5 ps of 990.

SRAMs
-----

The four SRAM macros have typical-corner Liberty only. Their timing carries a 10% derate at every corner,
and each is taken at 2 mW for power and drop. Every figure that rests on them is an estimate.

Release 1.1
-----------

Release 1.1 is the layout of release 1.0 with the VTX_LIMIT change made on it (runs/eco_vtx_limit.rst).
Outline, pins, supply straps, clock trees and every cell of release 1.0 but the listed ones are unchanged,
as the ECO's frozen check shows. ``make handoff`` writes its views into build/dvf_top_vtx_limit/handoff/
beside those of release 1.0. The figures below come from the release run of the ECO's sign-off
configuration at commit f5c81b1 (runs/eco_vtx_limit.rst), whose recording run gave the same.

===============================  =========================================================
Item                             Release 1.1
===============================  =========================================================
Chains on core_clk               chains 0 to 4 and 6 hold 1,744 flops, chain 5 holds 1,757
Chain on cfg_clk                 chain 7 holds 239 flops
core_clk insertion, SS/TT/FF     222.8 / 162.7 / 128.8 ps
cfg_clk insertion, SS/TT/FF      228.1 / 169.6 / 136.4 ps
Registers on the port paths      within 8.6 ps of their clock's mean at SS
Static drop, VDD / VSS           1.25% / 0.85% (estimates), so the chip's share stays
                                 1.75% / 2.15%
Standard cells                   62,222 without fill, taps and decaps (Vt check)
===============================  =========================================================

The new flops are at the ends of chains 5 and 7, so a test program written for release 1.0 must lengthen
those two chains by 13 and 8 cycles.

The slow view of release 1.1 meets the port budgets too (``make handoff`` in a fresh checkout of commit
30398d1). The track input's setup needs at most 265.7 ps of its 296 ps, trk_ready 190.7 ps, the vertex
outputs 323.5 ps of 481, the AXI inputs 549.9 ps of 990 and the AXI outputs 529.7 ps of 990. The output
arcs are 33 to 87 ps longer than release 1.0's. On s_axi_rvalid the cells are the same, and the path
through the configuration reset is slower because the ECO joined nine new loads to the INVx1 that drives
the inverted reset (``_065537_``, fanout 5 to 14, slew 96 to 197 ps at SS). The timing stage left it,
since those paths have slack.


Release 1.2
-----------

Release 1.2 is release 1.1 after the power and area recovery pass (doc/power_recovery.rst and
runs/power_recovery.rst). Cells changed their threshold voltage or drive in place, 2,827 hold buffers
went, and the configuration reset got a larger inverter and one new buffer. Outline, pins, supply straps,
scan chains, clock trees and the placement of every other cell are release 1.1's, as the pass's frozen
check shows, so a test program for release 1.1 serves release 1.2 unchanged. ``make handoff`` writes its
views into build/dvf_top_recovery/handoff/. Unless a line names another run, the figures below come from
the release run of the recovery's configuration at commit b087d37 (runs/power_recovery.rst), whose
recording run gave the same.

===============================  =========================================================
Item                             Release 1.2
===============================  =========================================================
Chains on core_clk               as release 1.1: chains 0 to 4 and 6 hold 1,744 flops, chain 5
                                 holds 1,757
Chain on cfg_clk                 chain 7 holds 239 flops
core_clk insertion, SS/TT/FF     222.6 / 162.6 / 128.7 ps
cfg_clk insertion, SS/TT/FF      228.0 / 169.5 / 136.3 ps
Registers on the port paths      within 8.4 ps of their clock's mean at SS
Static drop, VDD / VSS           1.24% / 0.82% (estimates), so the chip's share of 1.75% / 2.15%
                                 still holds
Power on the workload, TT        53.34 mW (estimate, 8 mW of it the SRAMs at 2 mW each)
Standard cells                   59,407 without fill, taps and decaps (Vt check)
===============================  =========================================================

The slow view of release 1.2 meets the port budgets (``make handoff`` at commit 0d83a3d). The track
input's setup needs at most 265.1 ps of its 296 ps, trk_ready 156.6 ps, the vertex outputs 278.6 ps of
481, the AXI inputs 549.5 ps of 990 and the AXI outputs 460.0 ps of 990. The configuration reset
inverter now drives its 14 loads at 77 ps of slew instead of 199 ps, and four loads of the registered
core reset moved behind a buffer, so trk_ready and the vertex outputs are back at or under release 1.0's
157.5 and 286.3 ps. The AXI outputs are 70 ps faster than release 1.1's and 18 ps slower than release
1.0's. The recovery stage left the cells of the data and reset port paths at their threshold voltage.

Release 2.0
-----------

Release 2.0 is ``dvf_top_two_lanes``, the slice with two intersection lanes, laid out on its own outline
(doc/two_lanes.rst). Its ports, clocks, modes, port budgets and register map are release 1.2's, with
release 1.1's VTX_LIMIT, and only the BUILD register reads differently. What the chip sees differently is listed below. Unless a line names another run,
the figures come from the release run of signoff/dvf_top_two_lanes.toml at commit d9be30d, recorded in
runs/release_2_0.rst.

==================================  =========================================================
Item                                Release 2.0
==================================  =========================================================
Top module and views                dvf_top_two_lanes, in build/dvf_top_two_lanes_recovery/handoff/
Die                                 247.104 x 154.440 um (38,162.7 um^2), origin at (0, 0)
Core                                242.784 x 150.120 um, from (2.16, 2.16), 556 rows
West edge (M4)                      trk_valid, trk_data, trk_last, trk_ready, y = 46.4 to 108.0 um
East edge (M4)                      vtx_valid, vtx_data, vtx_last, y = 55.0 to 148.5 um
North edge (M5)                     s_axi_*, cfg_clk, cfg_rst_n, x = 68.7 to 244.9 um
South edge (M5)                     core_clk, core_rst_n, test_mode, scan_en, scan_in, scan_out,
                                    x = 68.7 to 244.8 um
VDD straps                          M9 vertical at x = 17.16 + 20 k um (12), M8 horizontal at
                                    y = 17.16 + 20 k um (7), 1.6 um wide
VSS straps                          M9 vertical at x = 7.16 + 20 k um (12), M8 horizontal at
                                    y = 7.16 + 20 k um (8), 1.6 um wide
Event limit (BUILD register)        36 tracks, BUILD reads NUM_LANES 2 and N_MAX 36
Throughput (bench, workload)        one event at the limit every 364 cycles, against 486
Vertex latency (bench, latency)     415 cycles, against 450
Static drop, VDD / VSS              1.09% / 0.86% (estimates), so the chip may drop 1.91% /
                                    2.14% down to the straps
Power on the workload, TT           89.57 mW (estimate, 8 mW of it the SRAMs at 2 mW each)
core_clk insertion, SS / FF         264.9 / 152.0 ps, spread 17.2 / 14.2 ps (clock report)
cfg_clk insertion, SS / FF          299.0 / 179.0 ps, 34.1 / 27.0 ps after core_clk
Scan chains                         chain 0 holds 3,038 flops and chains 1 to 6 hold 3,039 on
                                    core_clk; chain 7 holds 239 on cfg_clk
Standard cells                      113,545 without fill, taps and decaps (Vt check)
==================================  =========================================================

The chip's grid joins every M9 strap of each rail along its length, as for release 1.x. The pins keep
release 1.x's edges and layers, and the positions in the table are the spans of each group's pin centres
in the final DEF.

Beyond the event limit and the BUILD register, the two builds differ at the ports only in timing. Each
unit takes its own registered copy of core_rst_n, so the core reset still acts in the cycle after it is
sampled, as in release 1.2. Test programs need the chain lengths above.

``make handoff`` writes the views into build/dvf_top_two_lanes_recovery/handoff/ from the database after
the recovery pass and its leakage pass, every file named dvf_top_two_lanes: the GDS, the abstract LEF,
Liberty for the func mode at SS, TT and FF and for the shift mode at SS and FF, the final netlist, the SDC
of each mode, SPEF at SS and FF, and the Vt-mix report. They are written as release 1.2's are, each timing
view in a session of its own mode and corner. The slow view meets the port budgets: the track input's
setup needs at most 284.1 ps of the 296 ps that its budget leaves inside the block, trk_ready 237.6 ps of
296, the vertex outputs 280.9 ps of 481, the AXI inputs 594.4 ps of 990 and the AXI outputs 298.3 ps of
990. trk_ready is 81 ps slower than release 1.2's. Unlike release 1.2's, the derivative's recovery pass
also swapped the cells on the port paths. ``make two-lanes-port-trace`` traced the path in the session
that writes each slow view: 66 ps of the 81 lie between the register and the port, most of them in the
AND2x2 that joins the reset, which is RVT here and drives 9.8 fF to the output buffer at an 83 ps slew,
and 15.7 ps in the register's clock, which arrives further behind the tree's shortest path than in release
1.2 (runs/release_2_0.rst, "Hand-off views").

cfg_clk reaches its registers 34 ps after core_clk at SS, against 6 ps in release 1.2. The paths between
the clocks are timed in one core_clk period and meet it, so the chip only needs the two clock pins
balanced as for release 1.x.

Open for release 2.0:

- The merge unit alone misses 900 ps at its measured input arrival, though the block meets 924 ps
  (runs/release_2_0.rst).
- trk_ready's arc in the slow view is 81 ps longer than release 1.2's, within its budget, through an
  RVT AND2x2 on a long wire and a later register clock. Release 2.1 keeps its port paths out of the
  swaps and sizes that gate up.
- Hold at FF has +8.7 ps, under the flow's 10 ps aim.
- As for release 1.x, DRC judges random windows (80 of 400), LVS traces metal with the SRAMs as black
  boxes, and power and drop rest on the SRAM estimate.

Release 2.1
-----------

Release 2.1 is release 2.0 laid out again with spare cells in its base layers, so that a functional fix
after the masks are made needs new metal and via masks only (doc/spares.rst). It keeps release 2.0's RTL,
top module, outline, pins, straps, register map, clocks, modes and port budgets, and it replaces release
2.0 in the chip. Unless a line names another run, the figures come from the release run of
signoff/dvf_top_two_lanes_spares.toml at commit 3bd5c8d, recorded in runs/release_2_1.rst.

==================================  ==============================  =============================================
Item                                Release 2.0                     Release 2.1
==================================  ==============================  =============================================
Views, under build/                 dvf_top_two_lanes_recovery/     dvf_top_two_lanes_spares\
                                    handoff/                        _recovery/handoff/
Standard cells (Vt check)           113,545                         115,567, of them 1,521 spares
Spare cells                         none                            117 clusters of 13 LVT cells,
                                                                    170.6 um^2
Scan chains, core_clk               3,038 or 3,039 flops            3,055 or 3,056 flops
Scan chain 7, cfg_clk               239 flops                       241 flops
Static drop, VDD / VSS              1.09% / 0.86% (estimates)       1.11% / 0.99% (estimates), so the chip may
                                                                    drop at most 1.88% / 2.01% down to the straps
Power on the workload, TT           89.57 mW (estimate)             89.84 mW (estimate)
TT leakage of the cells, final      94.8 uW                         87.9 uW
core_clk insertion, SS / FF         264.9 / 152.0 ps                251.6 / 145.3 ps, spread 15.7 / 11.3 ps
cfg_clk insertion, SS / FF          299.0 / 179.0 ps                272.4 / 163.0 ps, 20.8 / 17.7 ps after
Track input setup, slow view        284.1 ps of 296                 276.4 ps of 296
trk_ready, slow view                237.6 ps of 296                 180.1 ps of 296
Vertex outputs, slow view           280.9 ps of 481                 290.3 ps of 481
AXI inputs / outputs, slow view     594.4 / 298.3 ps of 990         550.4 / 234.3 ps of 990
==================================  ==============================  =============================================

The view names, the ports and the Liberty arcs' names are those of release 2.0, so the chip swaps the
views without other change. Test programs need the new chain lengths. The port figures are the arcs of
the slow view after the tree's own delay is taken off (``make handoff``). Release 2.1's recovery pass
leaves the cells of the port paths at the Vt that the leakage pass gave them, as release 1.2's does, and
sizes trk_ready's AND2x2, which drives the long wire to the output buffer, up to AND2x6. trk_ready's arc
is 57.5 ps shorter than release 2.0's (runs/release_2_1.rst, "Port paths").

Spare map
~~~~~~~~~

.. image:: spares.png
   :width: 600

Each square is a cluster, in the colour of its flop's clock: lane 0's and lane 1's gated clocks in their
stripes, core_clk elsewhere, and cfg_clk at the two clusters among the AXI slave's registers. Every
cluster holds two INVx2, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1, a BUFx2, an SDFHx1
and a TIELO and a TIEHI, all LVT, with every input on the tie cells and every output open, but the
flop's QN, which drives the next scan input. The instances are named spare_ROW_COLUMN_KIND (for example
spare_3_7_nand2_0), and the census lists each flop's clock and chain. Every register of the block lies
within 17.6 um of a whole cluster.

A metal-only fix keeps every cell's master and place, the fill, taps and decaps, and M1. It reconnects
spares and tie cells through V1 and the metals above, within the signal layers M2 to M7, and leaves M8 and
M9 to the chip's grid. A new register on a lane's gated clock uses a spare flop of that lane's stripe, so
it needs no clock wiring and no hold mux.

Open for release 2.1:

- ``make signoff`` in a fresh checkout of the release commit has not been run for release 2.1.
- Sign-off reads hold 2.4 to 2.6 ps below the flow on this layout, so the flow pads hold to 12 ps.
  Hold at FF is +9.0 ps, within the project's 8 ps goal.
- The metal-only fix that uses the spares, and its [[frozen]] configuration, are the next job.
- As for release 2.0: the merge unit alone misses 900 ps at its measured input arrival, DRC judges 80 of
  400 windows, LVS traces metal with the SRAMs as black boxes, and power and drop rest on the SRAM
  estimate.

Releases 1.3 and 2.2
--------------------

Releases 1.0 to 1.2, 2.0 and 2.1 carry a fault in STATUS bit 0. After a second commit with no stream
between, STATUS reads clear although no stream has taken the new set, and any even number of such
commits reads the same. The committed set itself is right, and the next stream takes the last commit's
set. Software on these releases must not take a clear STATUS after several commits as a sign that its
set is in use. Releases 1.3 and 2.2 mend the fault, and STATUS then follows the interface's rule
(doc/interface.rst, "Configuration and commit"). They replace releases 1.2 and 2.1 in the chip.

Each is an ECO on the final database of the release that it replaces (runs/eco_commit_status.rst).
Outline, pins, supply straps, clock trees, the spare cells of release 2.1 and every cell but the listed
exceptions are unchanged, as each ECO's frozen check shows. The one new register (u_control.pending_q) is
at the end of chain 5 in both, so a test program for the release before must lengthen chain 5 by one
cycle. Unless a line names another run, the figures come from the release runs of
signoff/dvf_top_commit_status.toml at commit 30e2199 and signoff/dvf_top_two_lanes_commit_status.toml at
commit 99c3325.

===============================  ===================================  ===================================
Item                             Release 1.3                          Release 2.2
===============================  ===================================  ===================================
Start database                   release 1.2's final                  release 2.1's final
Views, under build/              dvf_top_commit_status/handoff/       dvf_top_two_lanes_commit_status/
                                                                      handoff/
Chain 5, core_clk                1,758 flops                          3,056 flops
Other chains                     as release 1.2                       as release 2.1
core_clk insertion, SS / FF      221.9 / 128.1 ps                     251.6 / 145.3 ps
cfg_clk from core_clk, SS / FF   +6.4 / +8.3 ps                       +20.8 / +17.7 ps
Static drop, VDD / VSS           1.24% / 0.82% (estimates), so the    1.11% / 0.99% (estimates), so the
                                 chip may drop at most 1.75% / 2.18%  chip may drop at most 1.88% / 2.01%
Power on the workload, TT        53.34 mW (estimate)                  89.84 mW (estimate)
Standard cells (Vt check)        59,432                               115,605
Track input setup, slow view     265.1 ps of 296                      276.4 ps of 296
trk_ready, slow view             156.6 ps of 296                      180.1 ps of 296
Vertex outputs, slow view        278.7 ps of 481                      290.2 ps of 481
AXI inputs / outputs, slow view  550.1 / 487.7 ps of 990              597.5 / 257.0 ps of 990
===============================  ===================================  ===================================

The insertion figures are the flow's final clock report, and the port figures the arcs of the slow view
less the tree's delay (``make handoff``). The view names, ports and arcs are those of releases 1.2 and
2.1, so the chip swaps the views without other change. Only the AXI arcs moved by more than a picosecond
from the release before: release 1.3's outputs (s_axi_rvalid) by 27.7 ps, and release 2.2's inputs
(s_axi_araddr) by 47.1 ps and outputs by 22.7 ps. All stay within their budgets, and the cause was not
traced.

Results and open items of releases 1.0 to 1.2
---------------------------------------------

Release 1.0's figures come from its release run on the layout that commit 66dcaa3 builds, release 1.1's
from its release run on the layout that commit f5c81b1 builds (the same as 30398d1's), and release 1.2's
from its release run on the layout that commit b087d37 builds, unless the row names another source.

==========================================  ==================  ====================  ====================  ====================
Target                                      Limit               Release 1.0           Release 1.1           Release 1.2
==========================================  ==================  ====================  ====================  ====================
core_clk setup, SS 0.63 V 100 C, func       924 ps              +21.5 ps              +21.5 ps              +17.3 ps
Hold, func, SS and FF                       >= 0                +23.5 ps, +9.6 ps     +23.5 ps, +9.6 ps     +22.5 ps, +8.9 ps
Shift and capture at 10 ns, SS              >= 0                +4.73 ns setup        +4.73 ns setup        +4.79 ns setup
Event throughput (bench, workload)          <= 486 cycles       373 cycles            373 cycles            373 cycles
Vertex latency (bench, latency)             <= 450 cycles       431 cycles            431 cycles            431 cycles
Cells before scan                           about 48,000        55,397 (NUM_LANES 1)  55,845 (patched)      55,845 (1.1's)
Utilization at the start of placement       52%                 52.2%                 52.2% (unchanged)     52.2% (unchanged)
Outline                                     1.6 : 1             188.352 x 117.72 um   unchanged             unchanged
Die area                                    <= 22,173 um^2      22,172.8 um^2         22,172.8 um^2         22,172.8 um^2
Static IR drop, VDD and VSS                 <= 3%               1.25%, 0.85% (est.)   1.25%, 0.85% (est.)   1.24%, 0.82% (est.)
SLVT share                                  <= 25% of cells     18.4%                 18.3%                 9.25%
RVT share after the leakage pass            >= 35% of cells     36.0%                 36.0%                 60.86%
TT leakage of the cells, before and after   recorded            171.2 to 143.1 uW     143.1 to 143.0 uW     143.0 to 72.3 uW
Power on the workload, TT (est.)            1.2: goal 53.4 mW   55.00 mW              55.03 mW              53.34 mW
Cell area                                   1.2: goal 10,001    9,984.9 um^2          10,001.4 um^2         9,781.9 um^2
ECO cells added, moved (frozen check)       goals 800, 20       ---                   232, 2                ---
Recovery cells removed, added, moved        goals 3,186,        ---                   ---                   2,827, 12, 4
                                            500, 20
DRC, LVS, routing                           clean               clean                 clean                 clean
Bench, gate level, coverage, mutants        pass                pass; 99.6% lines,    pass; 99.6% lines,    pass; 99.6% lines,
                                                                28 of 30 mutants      28 of 30 mutants      28 of 30 mutants
==========================================  ==================  ====================  ====================  ====================

Figures that rest on the SRAMs' typical-only Liberty or on the 2 mW taken for each macro are estimates,
the power figures among them. Release 1.1's and 1.2's coverage is that of the top bench alone, which is
what the release bars count. The Vt shares come from the project's own Vt check, and the leakage from the
leakage pass's report. Power and cell area of releases 1.0 and 1.1 come from runs/signoff.csv, written
by their recording runs. The ECO's goals on added and moved cells are twice the estimates that its plan
wrote down before its first layout run. The recovery's goals are its plan's (doc/power_recovery.rst):
power and cell area must come down, and setup and hold must stay at least 10 and 8 ps.

The RTL of releases 1.0 to 1.2 was frozen at commit f0f3b1b, with the outline above, which the locked limits
hold as die_area_um2 of at most 22,173 um^2.

Open for all three releases, and not blocking sign-off:

- Hold at FF has 9.6 ps, under the flow's 10 ps aim by the difference between the flow's extraction and
  sign-off's (8.9 ps in release 1.2, where the flow's own report already left one end at 9.6 ps).
- The trees are built and balanced on placement estimates and only reported on extracted wires.
- DRC judges the deck's non-stock rules on random draws of 46 of 228 windows, and LVS traces metal with
  the SRAMs as black boxes.
- Four mutants survive (runs/function.rst).
- The ECO's patch script stops on a changed output port, a new clock gate or a register changed at
  another pin than D, and has not been tried on new flops behind a clock gate or a changed clock gate
  enable.
- For release 1.2 the power rests on the SRAM estimate and meets its goal by 0.06 mW, the AXI output arcs
  of the slow view stay 18 ps over release 1.0's for a cause not traced, downsizing by slack took only 173
  cells, and the hold census was not run on the recovered layout (runs/power_recovery.rst).

The collision of a configuration reset with a stream start (the review's case E9), which the top bench
cannot place, is covered by ``make commit-edge`` on release 1.1's patched RTL since release 2.0's work.
