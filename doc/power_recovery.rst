Release 1.2: power and area recovery
====================================

Release 1.2 is release 1.1 with the slack that its closure left unused given back as power and area. The
function, the ports, the outline, the placement of every cell that stays and the clock tree are release
1.1's, and the timing targets are the specification's. The pass runs on release 1.1's final database after
its leakage pass. There is no new synthesis and no new placement of the block. This note is the plan,
written before the first layout run of the pass, with the figures that it starts from and an estimate for
each measure.

The figures below come from release 1.1's release run of the sign-off command (power on the workload
activity at TT, 55.03 mW) and from the flow's timing of release 1.1's final database on extracted wires.
The sign-off command adds the four SRAMs' 2 mW estimate (8 mW) to the 6.11 mW that their typical-only
Liberty gives, so every total is an estimate, and of the 55.03 mW only the 40.92 mW of the standard
cells can change. The goal's 1.63 mW is 4.0% of that.

Where the power goes
--------------------

``flow/power_census.py`` splits the sign-off run's table of instance power by class and by unit. A cell
without a register name is given the unit of most of the registers that its output reaches.

===========================  ======  ========  =========  =======  ========
Class                        Cells   Internal  Switching  Leakage  Total mW
===========================  ======  ========  =========  =======  ========
Clock network                268     1.51      4.19       0.00     5.70
Registers                    12,460  20.07     2.62       0.05     22.74
Combinational logic          49,494  5.63      6.76       0.10     12.48
SRAMs, Liberty               4       5.54      0.05       0.52     6.11
SRAMs, estimate              4                                     8.00
Total                        62,226  32.74     13.62      0.67     55.03
===========================  ======  ========  =========  =======  ========

==================  ======  ========  =====
Unit                Cells   Total mW  Share
==================  ======  ========  =====
gen_lane[0]         36,526  28.63     52.0%
u_buffer (SRAMs)    1,484   6.60      12.0%
u_merge             13,040  3.02      5.5%
u_conditioner       7,448   2.12      3.8%
u_control           1,437   0.44      0.8%
u_pair_gen          562     0.35      0.6%
u_regs              935     0.16      0.3%
core_clk tree       251     5.60      10.2%
cfg_clk tree        17      0.10      0.2%
SRAM estimate                8.00      14.5%
==================  ======  ========  =====

The registers' clock pins are most of the block's power. Each SDFHx1 draws about 1.5 uW of internal power
at 1.082 GHz, whatever its data does, and no clock gate can be added without a new synthesis. What the
layout can still give back lies in three groups:

- SLVT cells. 11,390 cells (18.3%) draw 7.84 mW, 3.34 mW of it in 1,268 SLVT flops, and leak 117 uW of the
  151 uW of the standard cells at TT. An SLVT flop draws 1.99 uW of internal power against 1.56 uW in LVT.
- LVT cells. 28,432 cells (45.7%) draw 18.25 mW, and RVT twins draw less internal power.
- Hold buffers. 4,589 buffers (3,613 BUFx2 and 976 BUFx4) draw 0.85 mW and take cell area.

The clock tree (263 BUFx12 in LVT, 5.70 mW) is mostly the switching of its wires and the registers' clock
pins. Its buffers in RVT would save 0.09 mW and slow every branch, so the tree stays as it is.

Slack that the layout does not use
----------------------------------

The flow's timing of release 1.1's final database gives setup at SS of +12.1 ps and hold at FF of
+10.0 ps, but most cells lie on paths with far more setup slack than that. The worst setup slack over
every scene of the paths through each cell:

==============================  ======  ======  ======  ======  ======
Cells with slack of at least    100 ps  60 ps   40 ps   25 ps   15 ps
==============================  ======  ======  ======  ======  ======
SLVT, 11,390                    1,465   5,399   8,769   10,790  11,379
LVT, 28,169                     13,630  21,990  25,844  27,759  28,156
Drive x2 and above, 18,939      11,224  15,127  17,377  18,614  18,933
SDFHx2 to SDFHx4, 519           87      238     391     496     518
==============================  ======  ======  ======  ======  ======

A swap from SLVT to LVT costs a few picoseconds a stage at SS, so a path with 40 ps of slack and ten
SLVT stages can take most of them but not all. The pass therefore swaps in batches by slack and times
every batch, as the leakage pass does.

Hold buffers
------------

``flow/hold_census.tcl`` groups the hold buffers into chains (buffers in series), reads in each of the six
scenes (func, shift and capture at SS and FF) the worst hold path through each chain, and finds how many
of each chain's buffers could go with every load at 10 ps or more in every scene.

==========================================  =======  =========
Hold buffers                                Buffers  Removable
==========================================  =======  =========
Placement repair                            2        0
Clock tree stage                            2,408    1,180
Global route                                1,153    1,028
ECO stage on extracted wires, release 1.0   1,026    978
Total, in 3,673 chains                      4,589    3,186
Into register SI pins                       2,849    2,045
Into register D pins                        1,020    738
Into SRAM inputs                            250      118
==========================================  =======  =========

Most chains are one buffer long (3,020 chains), and 2,488 chains can go whole. With every removable
buffer gone, the tightest load in the census keeps 10.0 ps at FF and 20.8 ps at SS in every mode. The
buffers were needed when they were put in, but repair also pads endpoints that meet the margin narrowly,
and the leakage pass then moved 36% of the cells to RVT, which slowed most short paths and left their
buffers idle. 978 of the 1,026 buffers of release 1.0's ECO stage are of that kind.

The lane's delay lines hold 1,309 of the chains, on scan inputs. 42 of them are driven by the register
just before in the line, 903 by another register of the same line and 364 by a register elsewhere. The
clock skew between launch and capture at FF is between -7.9 and +4.7 ps, with a mean of 0.3 ps, so the
cause is the scan order and not the clock branch: stitching by location links neighbouring registers of a
line, and each link is a bare wire. A new scan order would change the netlist's connections, which the
frozen check of logic refuses, so the order stays, and the pass removes only the buffers that such links no
longer need.

Measures
--------

Each saving was measured by swapping every candidate of the class in an analysis session of release
1.1's database, with the sign-off run's activity on every pin and the TT libraries. That session reads
47.37 mW for the cells, where sign-off reads 47.03 mW, so the figures are good to about 1%. A measure
can take only the cells whose slack allows it, and the last column gives our estimate of that share.

================================  ===========  ============  ========  ======  ==============
Measure                           Every cell   Leakage, TT   Area      Cells   Estimate
================================  ===========  ============  ========  ======  ==============
SLVT to LVT by slack              -1.05 mW     -105 uW       0         0       -0.85 mW,
                                                                               -85 uW
LVT to RVT by slack               -1.08 mW     -28 uW        0         0       -0.55 mW,
                                                                               -12 uW
Hold buffers that no endpoint     -0.85 mW     -1 uW         -241      -3,186  -0.45 mW
needs, removed                                                 um^2
Configuration reset inverter      0            0             +0.03     0       restores the
sized for its 14 loads                                       um^2              output arcs
Smaller drive by slack, logic     -0.61 mW     -6 uW         small     0       -0.10 mW
and registers (17,910 cells)
Clock tree buffers to RVT         -0.09 mW     -1 uW         0         0       not taken
================================  ===========  ============  ========  ======  ==============

The goal is 53.4 mW, 1.63 mW below release 1.1. The measures taken are estimated at -1.85 mW, which gives
53.2 mW, and TT leakage of the cells at about 50 uW against the goal of 100 uW. The cell area falls by
about 240 um^2 to 9,760 um^2. The two swap figures were each measured against release 1.1's whole slack,
and both spend the same paths' slack, so their sum is an upper bound, and the hold figure is the census's
at the margin without the guard. The margin of 0.22 mW is therefore not assured, and the stage also
gives the slack that the swaps leave to smaller drives. Measured with every candidate downsized and no
regard to timing, that gives 0.61 mW, of which we expect a sixth to fit. The recovery stage's database is
measured in the same analysis session before the later stages run.

The recovery stage
------------------

``flow/recovery.tcl`` runs on release 1.1's final database in a build folder of its own:

1. The database is timed on extracted wires in func, shift and capture at SS and FF.
2. The configuration reset inverter takes the smallest size of its threshold voltage whose output slew at
   SS is under 100 ps. This comes first, because its faster edge takes hold slack from the paths of its 14
   loads, on which the later steps decide. Since a sign-off of the first layouts, the loads that the vertex limit's patch
   joined to the registered core reset's own output also go behind a buffer (runs/power_recovery.rst).
3. Threshold swaps. SLVT registers go to LVT, then SLVT logic to LVT, then LVT logic and registers to RVT,
   each in batches of at most 2,000 cells with the most slack first, at falling thresholds of 200 down to
   15 ps. After each batch the endpoints under the floors give back half of the swapped cells on their
   paths, until none fails, and a cell given back is tried again at the next threshold, twice at most. The
   floors are 10 ps of setup and the flow's 10 ps hold margin in every scene. Clock buffers and clock gates
   keep their threshold voltage, and so do the cells on the paths of the data and reset ports, so that the
   hand-off view's port arcs stay where release 1.1 left them. Swaps keep the footprint, so no wire changes.
   Last, in the same way, logic and registers with slack left take the next smaller drive of their family
   (the fractional sizes that the flow bars stay barred), and keep their lower left corner, so that the
   nets of these cells alone need new wires.
4. Hold buffers. In every scene the worst hold path through each buffer gives its slack and the delay of
   each buffer on it, counted from the buffer's input to the next input pin. A buffer goes while the slack
   left on the paths through it, less the buffers of its chain that already went, stays at least 2 ps above
   the margin in all six scenes. Its loads join its input net. Two kinds of chain stay whole: a chain whose
   worst path runs through another chain, since both would spend the same slack, and a chain into an SRAM
   input, whose hold rests on the macro's typical-only model with a 10% derate, an error larger than the
   guard.
5. Every unchanged cell is locked and the resized ones are legalized. The nets whose pins changed, and the
   nets of the resized cells, lose their wires and are routed again, globally and then in detail.
6. The block's ECO stage then repairs what misses on extracted wires, with a setup margin of 10 ps for this
   pass instead of the usual 5 ps (13 ps since the first recording run, runs/power_recovery.rst), padding only endpoints that miss hold. Its repair may take SLVT cells
   while their share stays a point under the limit, and the stage's report gives the cells that it adds or
   resizes. Fill, the leakage pass (which finds RVT already above its target and swaps nothing), GDS,
   netlist and hand-off views follow as for release 1.1.
7. Before sign-off, the recovered database is proved equal to release 1.1's patched synthesis with the
   equivalence checker, and the sign-off command's equiv check compares it with the same netlist.

Release 1.0's and 1.1's build folders are only read, so both still rebuild exactly.

Sign-off
--------

The pass has its own configuration, ``signoff/dvf_top_recovery.toml``. It includes the locked limits file
unchanged, and its design is the patched copy of release 1.1. Its [frozen] table starts from release
1.1's final DEF and keeps ports, pins, pin_order, outline, logic, placement and clock_tree. The removed
hold buffers and any cell that legalization moves are listed by name in a file that make writes from both
layouts. netlist is left out, because removed buffers and resized cells change the netlist, and
base_layers, because the swapped cells and the fill around them change the base layers.

=====================  =========  =======================================================
Goal                   Bound      Basis
=====================  =========  =======================================================
power_mw               <= 53.4    3% below release 1.1's 55.03 mW
cell_area_um2          <= 10,001  no growth over release 1.1's 10,001.4 um^2
setup_slack_ns         >= 0.010   slack above the specification's margins is what we spend
hold_slack_ns          >= 0.008
cells_removed          <= 3,186   the census's removable hold buffers
cells_moved            <= 20      start cells that a resize pushes off their site
cells_added            <= 500     padding of endpoints that the removal leaves under the margin,
                                  about ten buffers for each of 50 endpoints
=====================  =========  =======================================================

Two more figures come from the project's own checks: TT leakage of the cells at most 100 uW (30% below
release 1.1's 143.0 uW) from the leakage report, and the Vt mix within the specification's shares (SLVT at
most 25%, RVT at least 35%).

The own checks run on the recovered database as on release 1.1's: scan shift and capture through every
chain, the four-state runs after each reset, the Vt mix, the clock report, the floorplan check, and the
frozen exceptions written again from both layouts and compared with the committed list.

Risks
-----

- Sign-off's extraction read hold 0.4 ps worse at FF than the flow's on release 1.1. Setup is compared on
  different worst paths in the two reports, so no offset is assumed for it, and the flow's floor of 10 ps
  is the goal itself.
- Removing a buffer changes the load on its driver and, where the buffer sat off the direct route, can
  shorten the wire to its loads. Both can make other paths from that driver faster, which takes hold slack
  that the chain's own path does not show, and the extra load slows the driver's setup paths. The ECO stage
  times both on extracted wires and repairs what misses.
- The swaps spend slack on paths that end at ports only where the port's own path keeps its cells, so the
  output arcs of the hand-off view can change only through the reset inverter and removed buffers.
