Release 2.1: spare cells
========================

Release 2.1 is release 2.0 with spare cells in its base layers, so that a functional fix after the masks
are made needs new metal and via masks only. It is the same frozen RTL (288459e with the derivative's
patch), the same outline, pins, power grid, macros, constraints and limits, and the same top module,
``dvf_top_two_lanes``. It replaces release 2.0 in the chip. The spares are kept for such fixes. They serve
no function until a fix connects them, and every figure below counts them apart from the function's cells.
The metal-only fix itself is the next job and is not part of this release.

How the spares get in
---------------------

The derivative's layout is built again from its synthesis, with one added stage between global placement
and scan stitching (flow/spares.tcl). Scan stitching, legalization, the clock tree, repair and routing then
see the spares as they see any other cell. We chose a new layout over an ECO on release 2.0's routed
database, because legalizing 1,521 new cells would move 2.0's cells anyway, and the tie nets would then be
routed around a finished layout.

The stage is an option of the derivative's build (SPARE_CELLS = 1, off by default) in build folders of
its own, build/dvf_top_two_lanes_spares and build/dvf_top_two_lanes_spares_recovery. The build lays out a
copy of release 2.0's synthesis. Its settings file, flow/two_lanes_spares.tcl, reads release 2.0's and
adds the spare settings and two recovery options. Three shared stage scripts changed, and none changes
another build's layout:

- Scan stitching reads the database of the stage before it, which the build names.
- The clock-tree stage marks the spare flops dont-touch once the tree is built.
- The recovery pass keeps a hold buffer that drives a dont-touch cell, and can size up the gate ahead of
  an output's port buffer (port_gate_upsize, set for trk_ready in release 2.1 alone).

``make releases-unchanged`` and ``make two-lanes-unchanged`` hold releases 1.0 to 2.0 to their release
builds.

Spare logic and tie cells, and the tie nets, are dont-touch from their creation. The spare flops stay
free until the tree is built, because the tree builder stops on a dont-touch sink, and are dont-touch
from then on. Repair, the recovery pass and the leakage pass skip dont-touch cells, so none of them resizes,
swaps or removes a spare.

Clusters
--------

The core is 242.784 x 150.120 um. A grid of 13 x 9 clusters gives a pitch of 18.68 x 16.68 um, so a
point of the core is at most 9.34 + 8.34 = 17.68 um (Manhattan) from the centre of its pitch cell's
cluster. A grid of 12 x 8 would leave 19.5 um, too close to the 20 um reach once a cluster is moved.

A cluster whose box would meet a macro or its 2 um halo is moved to the nearest point just outside the
halo. After the grid is laid, the stage measures every register's distance to the nearest cluster centre
in the placed design. Where a register is further than 18 um, it adds a cluster on the halo edge nearest
to that register (or beside it, where no macro is near), and repeats until none is. The 2 um below the
census's 20 um bound allow for legalization. In the build of release 2.1, 10 clusters were moved off the
halos and the worst register stood 17.63 um from a cluster, so none was added.

Each cluster is a compact group of 13 LVT cells in two abutting rows, 3.08 x 0.54 um:

===========  ====================  =====  ===================================================
Kind         Cell                  Count  Inputs
===========  ====================  =====  ===================================================
Inverter     INVx2_ASAP7_75t_L     2      TIELO
NAND2        NAND2x1_ASAP7_75t_L   2      TIELO
NOR2         NOR2x1_ASAP7_75t_L    2      TIEHI
AOI22        AOI22x1_ASAP7_75t_L   1      TIELO
OAI22        OAI22x1_ASAP7_75t_L   1      TIEHI
XOR2         XOR2x1_ASAP7_75t_L    1      TIELO
Buffer       BUFx2_ASAP7_75t_L     1      TIELO
Scan flop    SDFHx1_ASAP7_75t_L    1      D on TIELO, SE on scan_en, SI in the chain
Tie low      TIELOx1_ASAP7_75t_L   1      drives 14 inputs
Tie high     TIEHIx1_ASAP7_75t_L   1      drives 8 inputs
===========  ====================  =====  ===================================================

The buffer is the size that repair used most in release 2.0 (3,881 of its 5,191 repair and hold buffers at
global route were BUFx2 in LVT). The flop is the design's own scan flop, SDFHx1. The cells are LVT,
because a metal-only fix cannot change an implant, and the fixes most likely to be asked for land in the
lanes' score stage, the merge unit and the control, where most cells that the leakage pass leaves in LVT
are held there by setup slack.

Every spare input is tied, so that no spare floats and none switches on the workload, and every output
is open, except the flop's QN, which drives the next scan input. A cluster is 1.458 um^2, and 117 clusters
are 1,521 cells and 170.6 um^2.

Spare flops
-----------

Each spare flop takes the clock of the registers around it, so that a fix that adds a register matches
the registers that it joins, needs no new clock wiring and no hold mux for a gated enable:

- Among the 16 registers nearest the cluster, the clock net that most of them share: a lane's gated
  clock in its stripe, ungated core_clk elsewhere.
- cfg_clk where at least a quarter of those 16 registers are on cfg_clk. The AXI slave's 238 registers
  are spread among lane 0's, and a majority names cfg_clk at one cluster only.

In the build of release 2.1 that gave 40 flops on lane 0's gated clock, 40 on lane 1's, 35 on core_clk
and 2 on cfg_clk. Stitching sorts flops by the port that their clock comes from, so the 115 core_clk
flops join chains 0 to 6 and the 2 cfg_clk flops chain 7, and no chain mixes the clocks. Chains 0 to 6
hold 3,055 or 3,056 flops (3,038 or 3,039 in release 2.0), and chain 7 holds 241 (239).

Routing and a later metal-only fix
----------------------------------

Signals route on M2 to M7, as in every release, so no signal wire but the cells' own pin shapes lies on
M1. A fix keeps every cell's master and place, the fill, taps and decaps, and M1, and reconnects spares
and tie cells through V1 and the metals above. Its sign-off configuration holds the base layers with a
[frozen] table.

Budgets
-------

======================================  =========================  ==============================
Figure                                  Bar                        Spares' own share
======================================  =========================  ==============================
Setup at SS                             at least +10 ps            none expected
Hold at FF                              at least +8 ps             new scan hops
Power on the workload                   at most 90.84 mW           tie cells' leakage, 117 clock pins
Cell area                               at most 18,385.6 um^2      170.6 um^2
Die area                                at most 38,163 um^2        none (frozen outline)
SLVT share, spares counted              at most 25%                none (spares are LVT)
RVT share, spares counted               at least 35%               1.3% of cells, none RVT
Every register to a whole cluster       at most 20 um              the cluster grid
======================================  =========================  ==============================

The area bar is the first pass's 18,215 um^2 plus the spares' 170.6 um^2. The spares add 0.47 points of
utilization to the frozen outline. Release 2.1 is a new layout from synthesis, so its clock tree, repair
and hold buffers differ from release 2.0's as well, and the record splits each change from release 2.0
into the spares' share and the rest.

The sign-off command's notes say that spares need no entry. If a check flags them all the same, they are
listed by the spare prefix with the reason, and nothing else is listed.

Spare census
------------

``make two-lanes-spares-census`` runs flow/spare_census.py on the final DEF and netlist of release 2.1
against the plan that the spare stage writes. It lists the spares by kind and Vt, the spare flops by clock
and chain, the clusters by the unit around them, and the reach by unit, and it fails where:

- a planned spare is missing or has another master or Vt in the DEF or the netlist;
- a spare input is not on its own cluster's tie net, the flop's D not on TIELO, or an output drives a pin
  (the flop's QN may drive only scan inputs and the buffers on the scan path);
- a spare flop is clocked from another gate or port than planned, or sits in no chain or in a chain of
  another clock;
- a wire of a tie net or of a net on a spare pin lies on M1;
- a cluster is not whole, or a register lies further than 20 um from every whole cluster.

``make two-lanes-spares-census-case`` must see it fail on the same layout with one NAND2 swapped to RVT,
one inverter's tie removed and one cluster deleted.
