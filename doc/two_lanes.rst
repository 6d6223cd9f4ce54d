Release 2.0: two lanes
======================

Release 2.0 is a derivative of the slice for the busier phi sectors. It carries the two intersection lanes
that the specification plans, so its event limit is 36 tracks, where releases 1.0 to 1.2 carry one lane and
take 26. It keeps release 1.1's function (the vertex record limit, VTX_LIMIT) and every port, clock, mode,
port budget and target of release 1.x. It is a new implementation from synthesis to GDS, on an outline of
its own, under the top module ``dvf_top_two_lanes``, so that its GDS, LEF, Liberty and netlist never clash
with the one-lane ``dvf_top`` in a chip that holds both. Its build folder is build/dvf_top_two_lanes and its
configuration signoff/dvf_top_two_lanes.toml.

This note is the derivative's plan, written before its first layout run. The work has two parts. The first
ends with the first full pass to GDS and the derivative's RTL freeze, when the outline joins its limits.
The second closes the layout to SIGNOFF PASS and delivers the hand-off views and the release.

Sources and builds
------------------

The derivative differs from release 1.1 in a few RTL files, the bench, the case generator and the flow
settings. We keep these changes as one patch, eco/two_lanes.patch, which make applies to a copy of the
sources on top of release 1.1's patch, as release 1.1 does with its own. We chose the patch over new files
and a design configuration of the derivative's own for three reasons:

- The patch holds only what differs, so a reader sees the derivative's changes in one place.
- No build of releases 1.0 to 1.2 reads the copy, so their sources, benches and locked cases stay as they
  are.
- Release 1.1's copy and relocation rules already serve it.

Every change that the derivative makes to a unit is in its patch. A change to a file outside the patch
would be a change of release 1.x and would need 1.x's own change process.

The copy's own case generator writes the bench's cases again at two lanes, into the copy's tests/cases/,
when the copy is made. What is committed is the generator with its fixed seeds, so the derivative's cases
never stand beside the locked ones of release 1.x.

The layout runs through the same stage scripts as release 1.0. Three changes to them were needed, and each
keeps release 1.x's behaviour: the top module's name comes from the build, settings.tcl reads a settings
file of the build's own last (flow/two_lanes.tcl, empty for release 1.x), and the stages take the build's
repair options. The second part added options of the same kind, each off for release 1.x: the scan-enable
tree kept from later sizing, the electrical guard on repair and on the swaps, and a recovery pass that
swaps the port paths too. The derivative's settings file and repair options are inputs of its own stages
only. We
show that release 1.x is untouched by rebuilding releases 1.0, 1.1 and 1.2 in a fresh checkout and
comparing the SHA-256 of their final DEFs and netlists with their release builds, whenever a file that
their builds read has changed. The hand-off views are written from those files by unchanged rules.

Event limit, throughput and latency
-----------------------------------

At two lanes the event limit is 36 tracks and a full event's pair stream lasts S(36, 2) = 342 cycles, 9
fewer than at one lane. Events at the limit offered back to back are taken at one every S + 22 = 364 cycles
against the 486-cycle slot.

==================================================  ===========  ===========  ===========
Step, for the event's last track                    Budget       1.x (L = 1)  2.0 (L = 2)
==================================================  ===========  ===========  ===========
Conditioner, acceptance to buffer write             at most 14   13           13
Bank swap and stream start                          1            2            2
Pair stream, first to last read, S - 1              S - 1        350          341
Lane, buffer read to scored candidate               at most 56   40           40
Merge of the last candidate (to the first record)   6 + 9        4            4 + m
Emission of the remaining records (16 in all)       16           15           15
Total, against 450                                  at most 443  424          415 + m
==================================================  ===========  ===========  ===========

The bank swap takes 2 cycles in the design against its row's 1, which the conditioner and the lane give
back, as at release 1.x. The merge row's budget is 6 cycles at one lane. The 9 cycles that the stream gives back at two lanes are
the only room that the merge unit may take, so the cycles m that it adds must stay at or below 9. Every added cycle also lengthens the 22-cycle gap between streams,
because that gap lets the previous event's last candidate be merged and its records leave before the next
event's first candidate arrives. The back-to-back period is then 364 + m cycles.

The arrival condition stays the specification's window: every event's last track falls within the same
121 cycles of its 486-cycle slot, so consecutive last tracks are at least 366 cycles apart. An event waits
max(0, 364 + m - 366) cycles, which is none for m up to 2. The latency run at two lanes runs an event at
the end of its slot and the next at the start of its slot, and measures the largest latency. A gap of 347
cycles between last tracks, which a rule stated as a gap would allow, would let each event wait 17 cycles
more than the one before.

Merge table at two lanes
------------------------

The trial at two lanes (runs/lane_count.rst) gave a merge unit whose best path was 937 ps in LVT. The
compare stage is already registered, so that path is the table's update loop: the stored scores, the
pairwise score order, the rank of the lowest entries, the eviction by lane 0, the choice for lane 1 and the
new scores, all in one cycle.

An update cannot be delayed by a cycle, because the fold order would break. Take a full table in which a
candidate at cycle t folds into the lowest entry and lifts its score. A candidate at t + 1 that meets no
entry must then replace the entry that is now the lowest. If the lift landed a cycle late, the second
candidate would replace the lifted entry instead, and the RTL would lose a vertex that the model keeps.

We shorten the loop without changing the order, and it stays a one-cycle loop, so the unit adds no cycle
(m = 0). An added pipeline cycle would not help, because the decision at t + 1 must see the update of t,
and forwarding that update puts the loop back. Holding the whole pairwise order as state was tried first
and made the unit half as large again and slower, because the two lowest entries still had to be found
from it in the loop. The loop was shortened instead by taking work out of it:

- The sums of the group's scores for every subset of its lanes are formed and registered in the compare
  stage, so the new scores are selected, not added, in the loop.
- The two lowest entries are found by a tree of gates over the pairwise score compares, not by counting
  ranks with adders.
- Whether the pending score stays the lowest, and whether lane 0 beats the lowest entry, come straight
  from the score compares.
- The valid bits are left out of the score order, which is read only when the table is full.

The compare stage was also shortened, so that the loop sets the unit's period:

- The merge window is held in a register of the merge unit, loaded from the shadow of the last valid
  candidate's event. A shadow is loaded at a stream start and first read by the merge unit dozens of
  cycles later, so the copy is never stale. The first group of an event still sees the window of the
  event before, which cannot matter, because that group meets no live entry, no group ahead and no
  pending candidate.
- The window's bounds are put around the stored positions rather than the candidate, so only a compare
  lies between the lane registers and the compare stage's registers.
- The test between the two lanes of a group moves to the update stage, against the group's own window,
  from differences registered in two halves.

Matches are handled as at release 1.x. The compare stage tests each candidate against the table as
stored, against the candidates of lower lanes in its own cycle, and against the candidates still in the
update stage, and the update stage applies the table's changes of the cycle before, including a moved
position, ahead of its own. So a candidate at t + 1 that falls in the window of a vertex created or moved
at t folds into it, as in the model.

The bar is the merge unit synthesized alone at two lanes with LVT cells only, meeting 924 ps at the slow
corner with the block's 28 ps of uncertainty and its 5% derate on cells and wires, before the derivative's
RTL freeze. The derate matters: a loop of 896 ps without it becomes 941 ps with it. Synthesis gives all
spare time back as area at the clock that it is given, which left the unit 18.9 ps short at 924 ps, so
``make two-lanes-merge-synth`` builds it for 900 ps and fails on any negative slack there. It meets
900 ps with 5.6 ps to spare in 22,972 cells, about 30 ps in hand at 924 ps (runs/two_lanes_trial.rst).

The merge unit's bench at two lanes gets the full-table case above, in variants: the lift by lane 0 and by
lane 1, the new candidate in either lane, in the same cycle and the next, and ties at the lowest scores.
Its earlier cases of candidates that meet in one cycle and in consecutive cycles run at two lanes too. The
top bench's random runs at two lanes cover the order in traffic.

Broadcast partner word
----------------------

The pair generator keeps one registered copy of the 98-bit partner word for each lane, and synthesis keeps
the copies apart. Each copy is placed at the west end of its lane's stripe and drives only that lane's
first stage, so its fanout is one lane's, as at release 1.x. The copies are loaded from the read-data
registers of the SRAM wrappers. With lane 0 north and lane 1 south, the longest of these paths runs from
bank B's read-data register at the south edge, west of the macros, to lane 0's copy at the mid-height of
the north half: about 40 um east and 90 to 100 um north, 130 um in all. At the slow corner a buffered
wire of that length takes about 70 ps, far inside a path that holds only a bank multiplexer.

SLVT budget by unit
-------------------

SLVT stays at most 25% of cells through closure. At one lane, placement reached 22.1% and routing 20.1%.
The trial at two lanes reached 29% after repair at placement. The trial's record does not name the paths
that took the SLVT, so the first placement of the derivative names them, by unit, in
runs/two_lanes_trial.rst, and each unit over its share is shortened in the RTL before the freeze. The
table below is the budget that the plan set before the first placement.

===============================  ===========  =====================================================
Unit                             SLVT share   Known paths and their remedy
===============================  ===========  =====================================================
Lanes, each                      22%          divider and root stages; a stage over its share is
                                              split in the RTL
Merge and sort                   15%          update loop, shortened as above to meet 924 ps in LVT
Conditioner                      22%          reciprocal stages, as at release 1.x
Pair generator, control, AXI     10%          none known
Block at placement               23%          the aim; repair stops taking SLVT at 24%
===============================  ===========  =====================================================

The first placements found one cause behind most of the SLVT. Synthesis builds for the clock that it can
reach, and its latest path missed 924 ps by 162 ps on its layout estimate (the hx divider's last stage,
and with the dividers split, the merge table's update loop at 124 ps), so the whole block was built for
1,050 to 1,090 ps. The lanes' subtractors came out as ripple chains of full adders,
and repair at placement then swapped a third of the block to SLVT: 30.3% of the cells, with the lanes at
31% and the merge unit at 35%. Splitting the dividers to one quotient bit a stage (10 cycles and 6,900
registers more) only took the block to 28%, and a radix-4 root stage gained nothing, so both were dropped.
Three changes took the block to 7.1% at placement, with setup at +42.8 ps:

- the merge loop, shortened as above, so that synthesis aims at the real clock;
- synthesis in LVT alone, so that SLVT is not spent before the layout shows where it is needed;
- repair at placement in LVT first, with SLVT opened only for what sizing and buffering in LVT leave.

These are options of the derivative's own build (flow/two_lanes.mk and flow/two_lanes.tcl).

Placed timing is judged at SS in func mode, with scan flops, clock gates, 5% OCV and 28 ps of uncertainty.
It must come within about 5% of the period (46 ps) with SLVT at most 25% before routing is started. Long
paths are fixed in the RTL while that is cheap.

Outline and floorplan
---------------------

The outline follows release 1.x's rule. The die is 1.6 times as wide as it is tall, with 52% utilization
at the start of placement, counting the scan netlist's cells, taps and the macros over the core, and rows
on the SRAMs' M4 pin grid. The macros have 2 um halos, which the utilization does not count, as at
release 1.x. The floorplan script derives it from the derivative's scan
netlist. At release 1.0 the scan netlist averaged 0.169 um^2 a cell, so the trial's 96,090 cells come to
about 16,200 um^2, and with the 1,472 um^2 of macros the core is about 34,000 um^2: a die of about
240 x 150 um. The exact figures come from the first run and are frozen with the RTL.

The data flow runs west to east as at release 1.x:

- West band: the track pins at mid-height, the input capture flops and the conditioner, 12% of the core's
  width.
- Buffer field: bank A against the north edge and bank B against the south edge, mirrored, facing their
  pins west, with the pair generator between them.
- Lane field: one horizontal stripe for each lane, lane 0 in the north half and lane 1 in the south half.
  During global placement each lane's broadcast copy is held at the west end of its stripe, at the
  stripe's mid-height, so that the lane gathers behind it. The copies are then released for repair.
- East band: the merge unit beside the vertex pins.
- North band: the AXI slave and the registers beside the AXI pins.

The pins keep their sides and their order, spread over the new edge lengths. At about 96,000 cells the
lanes take about 70% of the cells, the merge unit about 20% and the rest 10%, so the lane field takes most
of the core's width between the buffer field and the east band.

Power grid
----------

The grid is release 1.x's: M1 and M2 rails, straps on M5 to M7, macro straps over the SRAMs' M4 supply
pins, and M8 and M9 straps at the chip grid's 20 um pitch, which are the block's supply pins. The block is
fed over those straps along their length, so its static drop follows the power density, not the die's
size. Release 1.1 drew 55 mW on 22,173 um^2. From its power by unit, a second lane adds about 29 mW and
the wider merge unit about 2 mW, about 86 mW in all on about 36,000 um^2, nearly the same density. We
therefore expect about release 1.0's drop, 1.25% on VDD and 0.85% on VSS, against 3% per rail, with each
macro at 2 mW (an estimate).

What releases 1.0 to 1.2 taught
-------------------------------

These are in the derivative's flow from its first run, as settings and options of its own build:

- Hold repair mends only the endpoints under the margin. The stock repair also pads endpoints that meet
  hold narrowly, which left 2,827 of release 1.1's 4,589 hold buffers without a path that needed them.
  The clock-tree, global-route and ECO stages take the option that stops this.
- Reset fanout is buffered by unit. The core reset is registered once on entry for each unit, so that each
  copy is placed within its unit and drives only that unit's flops and its own port gate. Every copy
  takes core_rst_n directly on the free-running core_clk, in place of the single register, so no cycle is
  added, every unit leaves reset on the same edge as at release 1.x, and a lane's clock gate (open while
  its reset is asserted) does not stand in front of its copy. Synthesis keeps equal registers apart, as it
  does for the broadcast copies.
- The leakage pass first moves SLVT cells with slack to LVT, as the recovery did, and then swaps cells by
  slack to RVT until RVT is at least 35% of cells. The recovery's downsizing by slack is left out, since it
  took only 173 cells at release 1.2. The second part added it after all, with release 1.2's recovery
  pass (runs/release_2_0.rst).
- The margins are the recovery's: setup is repaired to 13 ps, so that routing leaves the project's own
  margin of 10 ps, and hold to 10 ps, so that sign-off leaves the project's 8 ps. Both margins stand as
  goals in the derivative's configuration, and the limits need only 0.

Verification
------------

The model and bench run at two lanes from the patched copy:

- workload: event_cycles 364 + m at most 486, and event_tracks 36;
- latency: at most 450 under the arrival window;
- random, limits, both resets alone in mid-traffic with an access in the first cycle after each, AXI,
  configuration change, short events, and the vertex limit's runs;
- the merge unit's bench at two lanes with the full-table case;
- mutants and coverage of the derivative's configuration, once its bench passes.

A configuration reset at the edge at which a stream starts (the review's case E9) cannot be placed by the
top bench, because the stream start is not seen at the ports. A bench of the control unit places the reset
and a commit at every cycle around the stream start and checks the set that the event takes against the
collision table of doc/interface.rst, on release 1.1's sources and on the derivative's.

The derivative's own checks are release 1.x's: scan shift and capture through every chain, the four-state
runs after each reset, the Vt mix, the clock report and the floorplan check. CI runs its lock, design and
bench checks and its flow through placement with the floorplan and constraint checks and the early check.

Freeze
------

After the first full pass the derivative's RTL is frozen, with the commit and the outline stated here and in
the README. The die area then joins the derivative's limits as a goal, and the floorplan check holds the
die to 1.6 times its height, which together fix the width and height. Later RTL changes need a reason from
a report, a review or a failing test.

The derivative's RTL is frozen at commit 288459e, whose eco/two_lanes.patch holds it. The outline comes
from that RTL's scan netlist through the floorplan script:

=========================  =========================================
Figure                     Value
=========================  =========================================
Die                        247.104 x 154.440 um, 38,162.7 um^2
Core                       242.784 x 150.120 um, from (2.16, 2.16)
Rows                       556 of 0.27 um, on the SRAMs' M4 pin grid
Utilization at placement   52.4% (floorplan check)
=========================  =========================================

The configuration signoff/dvf_top_two_lanes.toml holds die_area_um2 to at most 38,163 um^2.
