Lishui-DVF specification
========================

Lishui-DVF is the displaced-vertex finder slice of a Level-1 track-trigger ASIC. The ASIC carries nine
slices, one per phi sector, and each slice receives one event every 18 bunch crossings, which is 486
cycles of core_clk (27 times 40.08 MHz, 924 ps). The slice is hardened as one flat block, ``dvf_top``, on
ASAP7. Track words of an event enter on the west edge and are turned into transverse circles, every pair of
an event's tracks is intersected, and the best 16 vertices leave on the east edge before the next event is
due. This document is the specification: it fixes the units and their budgets, the arithmetic, the
memories, the clocks and modes, and the floorplan. What is seen at the ports and registers is in
doc/interface.rst, and the reference model in ``model/dvf_model.py`` is the bit-exact statement of every
result.

Event flow
----------

Each event passes five units in order:

1. The track conditioner takes one 72-bit track word a cycle, converts the helix to its transverse circle
   and writes a 64-bit circle word and a 34-bit z word into the filling bank of the event buffer.
2. Once the event has ended and the read side is free, the pair generator reads the bank and broadcasts
   one partner track a cycle to every lane.
3. Each lane holds one track of the current group and intersects it with every later track of the event,
   one pair a cycle.
4. The merge-and-sort unit folds the candidates into a table of at most 16 vertices.
5. When the event's last candidate is folded, the vertices leave in score order on the vertex stream.

Pair stream
~~~~~~~~~~~

With N stored tracks and L lanes, group g covers tracks gL to gL + L - 1. For group g the pair generator
reads tracks j = gL to N - 1, one a cycle. Lane k loads track gL + k when it passes and pairs it with every
later j. Every pair is formed once, and each group costs one load cycle. The stream lasts

    S(N, L) = sum over g = 0 .. ceil(N/L) - 1 of (N - gL) cycles,

and an event with no stored track takes one marker cycle. S(36, 2) = 342, S(26, 1) = 351 and
S(44, 3) = 345; one more track gives 361, 378 and 360. The event limit N_MAX is the largest N whose stream
fits in 351 cycles, which the latency budget below sets. The first synthesis set L = 1 (runs/ gives the
counts), so N_MAX = 26 and a full event's stream lasts 351 cycles.

Candidates are folded in a fixed order, by group, then partner index, then lane. Folding and eviction
depend on order, and the model follows the same order.

Latency budget
~~~~~~~~~~~~~~

=====================================================  ===========  ======
Step, for the event's last track                       Budget       Design
=====================================================  ===========  ======
Conditioner, acceptance to buffer write                at most 14   13
Bank swap and stream start                             1            2
Pair stream, first to last read, S - 1                 at most 350  350
Lane, buffer read to scored candidate                  at most 56   40
Merge of the last candidate (to the first record)      at most 6    4
Emission of the remaining records (16 in all)          16           15
Total, against 450                                     at most 443  424
=====================================================  ===========  ======

The margin is 7 cycles, so every row is a requirement on its unit, unless another row gives the cycles
back. The design's bank swap takes 2 cycles, one more than its row, which the conditioner and the lane
give back. The bank turns full at the edge of the write, the stream starts at the next edge and the first
read follows one edge later. The lane's row counts from the edge at which the macro samples the read
address to the end of the cycle in which the candidate register holds the result, which is the edge at
which the merge unit takes it. That is two cycles to the lane's broadcast copy, LANE_LATENCY = 37 cycles
in the lane and the cycle in the candidate register. The design column is for L = 1 and an event that
does not wait; the latency run of the testbench measures it.

Event buffer banks
~~~~~~~~~~~~~~~~~~

Each of the two banks is empty, filling, full or being read.

- The conditioner writes only an empty or filling bank. trk_ready is low while the bank that the next
  word would go to is neither empty nor the bank of the event being received.
- An event ends when its trk_last word leaves the conditioner, whether that word is stored or not. The
  bank then turns full, with its track count, overflow flag and event number.
- A full bank is read once the read side is free, and turns empty after the stream's last read.

Stream start
~~~~~~~~~~~~

A full bank starts its stream when all of these hold:

- the read side is idle;
- at least 22 cycles have passed since the previous stream's last read (a marker cycle counts as one);
- fewer than two events are in flight, where an event is in flight from its stream start until its last
  record has left.

The 22 cycles let the previous event's last candidate be merged (6 cycles) and its 16 records leave
(16 cycles) before the next event's first candidate reaches the merge unit. The lanes therefore carry two
events at once, and every pair carries a one-bit event tag, which toggles at each stream start. The third
rule matters only for short events: after a one-track or empty event, the next stream could otherwise
start while the event two before it is still in the merge unit, and both would use one configuration
shadow.

Throughput
~~~~~~~~~~

Events at the limit offered back to back are taken at one every S + 22 cycles, which is 373 cycles at
one lane (364 and 367 at two and three), against 486. The conditioner accepts a word a cycle, so the 26
words of an event take 26 cycles, and the next event's words wait only for a bank.

Arrival condition
~~~~~~~~~~~~~~~~~

The latency above holds when an event's stream can start as soon as its bank is full. If an event's last
track is taken at edge T, its first read is at T + 15 and its last at T + S + 14, and the next stream's
first read may come 23 edges later, at T + S + 37. The next event, with its last track at T', has its
first read at T' + 15 if it does not wait, so it waits max(0, S + 22 - (T' - T)) cycles. At the limit
that is 373 - (T' - T) at one lane.

We state the arrival condition as a window rather than as a gap between two events, because gaps of the
least permitted size accumulate delay once one event has waited. One event is offered in each slot of
486 cycles, and every event's last track is taken within the same window of 121 cycles of its slot
(offsets 0 to 120 from a fixed point of the slot). Two consecutive last tracks are then at least
486 - 120 = 366 cycles apart, so an event waits at most 373 - 366 = 7 cycles. A wait does not carry
over: a slot gives back 486 - 373 = 113 cycles, more than the 7 that any event can owe. The worst
latency is therefore 424 + 7 = 431 cycles against 450. At two lanes (S + 22 = 364) no event would wait.
The testbench runs late, early and late events in succession at the window's edges.

Units
-----

=========================  ======================  ============  ===============================================
Unit                       Module                  Cells (plan)  Contents
=========================  ======================  ============  ===============================================
Track conditioner          ``dvf_conditioner``     4,000         input capture, reciprocal, sine table, circle
                                                                 and z words, event counter
Event buffer               ``dvf_event_buffer``    in control    bank states, counts, four memory wrappers
Pair generator             ``dvf_pair_gen``        2,500         stream start, read sequence, one broadcast
                                                                 copy for each lane, end marker
Intersection lane (x L)    ``dvf_lane``            17,000 each   intersection, tests, score; own clock gate
Merge and sort             ``dvf_merge_sort``      7,000         compare and update stages, 16-entry table,
                                                                 emission by score
Control                    ``dvf_control``         2,500         configuration shadows, status counters
AXI4-Lite slave            ``dvf_axil_regs``       with control  registers, committed set (cfg_clk)
=========================  ======================  ============  ===============================================

The requirements estimate the merge unit at 5,000 cells. Taking two candidates a cycle needs 32 window
tests, so we planned 7,000 cells and about 50,000 in all at L = 2. The first synthesis gave 96,090
cells at two lanes and 55,406 at one, so NUM_LANES = 1, the count nearest the requirements' 48,000
cells (runs/ records the counts by unit).

The broadcast partner word fans out to the first stage of every lane. The pair generator keeps one
register copy for each lane, placed at that lane's entry, and synthesis keeps the copies apart.

Arithmetic
----------

Transverse lengths are 1 mm per LSB and z is 0.5 mm per LSB. Values are two's complement. Quotients and
square roots round to nearest, ties away from zero. Every other step truncates, which here means that low
bits of the two's-complement value are dropped (rounding toward minus infinity). A value beyond its format
saturates. Every intermediate is a field of at most 24 bits with its own binary point, from the range
analysis below. The exact products of two such fields (up to 48 bits, or the 64-bit product that feeds the
normalization of the root's operand) exist only inside the step that forms them.

Conditioner
~~~~~~~~~~~

The signed radius is rho = sign(kappa) min(round(2^22 / abs(kappa)), 16383) mm. A curvature field below
256 in magnitude gives 16383 mm with the sign of kappa (plus for zero).

We cap the radius at 16,383 mm, well below the radii of stiff tracks (2 km and more), for two reasons. A
circle is stored by its centre, which lies about one radius from the beam line, so an error e in the sine
moves the near part of the circle by rho e; with a 17-bit sine that stays near 0.5 mm only up to about
2^14 mm. And near the beam line a stiffer track differs from the capped circle by L^2 / (2 rho), which is
0.3 mm at 100 mm from its point of closest approach. The squared lengths of the lane then stay below
2^34, instead of 2^42.

Sine and cosine come from one table of 129 entries, round(sin(i pi / 256) 2^16), with linear interpolation
over 3 bits and quadrant folding. The circle is

    xc = sat16((-(d0 + rho) sin phi0) >> 16),  yc = sat16(((d0 + rho) cos phi0) >> 16),  R = abs(rho),

and the z word holds z0 and the slopes slope_x = sat11((tan_lambda cos phi0) >> 20) and
slope_y = sat11((tan_lambda sin phi0) >> 20), with an LSB of 2^-8. With them, z at a point (x, y) near the
beam line is z0 + ((slope_x x + slope_y y) >> 7) in 0.5 mm units. That takes the path length from the
point of closest approach as the projection on the track's direction, which is exact to 0.2% of the path for
a 2 GeV track at 100 mm.

======================  =================================  =====================
Word                    Fields                             Bits
======================  =================================  =====================
Circle word (64)        xc s16, yc s16, R u14, quality u4  63:48, 47:32, 31:18,
                                                           17:14 (13:0 zero)
Z word (34)             z0 s12, slope_x s11, slope_y s11   33:22, 21:11, 10:0
======================  =================================  =====================

Lane
~~~~

For the lane's own track c1 and the partner c2, with circle centres C1, C2 and radii R1, R2, let
D = C2 - C1, s = R1 - R2 and t = R1 + R2. The circles meet when d^2 = abs(D)^2 is not zero and
K1 = t^2 - d^2 and K2 = d^2 - s^2 are both at least zero. The two solutions are

    P = (C1 + C2) / 2 + (s t / (2 d^2)) D +- (sqrt(K1 K2) / (2 d^2)) perp(D),    perp(D) = (-Dy, Dx).

Written this way, one root (sqrt(K1 K2)) and one divide (by d^2) are in series, and the divides for the
first term run beside the root. The lane computes, in 1/16 mm:

    ex = round(8 stn Dx / d2n),   hx = round(-Dy r 8 2^u / (d2n 2^v)),   x = (8 (xc1 + xc2) + ex +- hx) >> 4,

and the same for y, where d2n = d^2 >> n and stn = s t >> n share one shift n that brings the larger to 23
bits, K1n = K1 >> a and K2n = K2 >> b are brought to 24 bits by even shifts, r = round(sqrt(K1n K2n)),
and u - v = (a + b)/2 - n with one of u, v zero. The shifts keep every operand near full precision for
any distance between centres, and the quotients do not depend on them.

======  ===========================  ================  ================================
Value   Definition                   Range             Format
======  ===========================  ================  ================================
Dx, Dy  xc2 - xc1                    +-65,535          s17, mm
s, t    R1 - R2, R1 + R2             +-16,383, 32,766  s15, u15, mm
mx, my  xc1 + xc2                    +-65,535          s17, 0.5 mm
d2n     d^2 >> n                     < 2^23            u23, mm^2 times 2^n
stn     s t >> n                     < 2^23            s24, mm^2 times 2^n
K1n     K1 >> a                      < 2^24            u24, mm^2 times 2^a
K2n     K2 >> b                      < 2^24            u24, mm^2 times 2^b
r       round(sqrt(K1n K2n))         < 2^24            u24
ex, hx  quotients above              +-2^19            s20, 1/16 mm
x, y    solution                     +-2^21            s22, mm; beyond +-4,095 it fails
r2      sat24(x^2 + y^2)             < 2^24            u24, mm^2
z1, z2  z at the solution            +-2^17            s18, 0.5 mm
score   see below                    0 to 4,095        u12
======  ===========================  ================  ================================

The tests at each solution are, in order: both coordinates within +-4,095 mm; R_MIN^2 <= r2 <= R_MAX^2;
abs(z1 - z2) <= Z_WINDOW. A solution that passes is scored

    score = min(4095, max(0, W_Q (q1 + q2) - W_Z abs(z1 - z2))),

and fails if the score is below SCORE_MIN. Of the two solutions, the one with the higher score that
passes is kept, and the first (the + sign) wins a tie. The candidate carries x, y, z = sat13((z1 + z2) >> 1)
and the score.

Accuracy. The model's check (``model/check_model.py``) compares the lane's fixed-point solutions with a
floating-point intersection of the same circles, and the emitted vertices with the positions of generated
vertices. Every fixed-point solution must lie within 2 mm of the exact intersection, and for at least 90%
of events with a single generated vertex the best record must lie within 3 mm transverse and 4 mm in z of
that vertex. Its run at commit e20512a (``python3 model/check_model.py``, default seed) met both limits.
The largest error was 1.38 mm over the 19,965 of 20,000 pairs that meet, and 96.0% of 400 events were
found.

Lane stages
~~~~~~~~~~~

The divide and root chain sets the lane's depth. At two quotient or root bits a stage, the 25-bit root
takes 12 stages and each 20-bit quotient 10, and the lane fits its budget with one of each in series.
Stage k holds a pair k cycles after its broadcast copy:

.. include:: lane_stages.rst

Merge unit
~~~~~~~~~~

The table holds up to 16 entries, each with a position, a score, a peak (the best single score folded in)
and a multiplicity. A candidate meets an entry when its x, y and z differ from the entry's by no more than
MERGE_XY, MERGE_XY and MERGE_Z. It is folded into the lowest-numbered entry that it meets: the score adds
with saturation at 4095, the multiplicity adds one with saturation at 63, and if the candidate's score
exceeds the entry's peak, the entry takes the candidate's position and score as its peak. A candidate that
meets no entry takes the lowest free entry. When none is free it replaces the lowest-scored entry (the
lowest-numbered among equals), if its own score is strictly higher, and is dropped otherwise.

Two folds in series do not fit in one cycle, and a table that is read again before its last update has
landed would break the fold order (the design review's second finding). So the unit is a pipeline. A
compare stage tests each candidate of the cycle against the table, against the candidates of lower lanes
of its cycle, and against the candidates still in the update stage. An update stage applies one combined
result a cycle. The result equals strictly sequential folding in every case. The table is unsorted: score
order is produced at emission, by selecting the highest remaining score each cycle, lowest entry first
among equal scores. A fold selects the position of the better member, so no position is computed.

After the end marker of an event, the first record leaves within 7 cycles and the last within 21, one a
cycle, and the table is clear for the next event 22 cycles after the marker.

Memories
--------

=================================  ================  ======================================
Instance                           Macro             Use
=================================  ================  ======================================
u_buffer.u_circle_a, u_circle_b    fakeram7_128x64   circle word, one address a track
u_buffer.u_z_a, u_z_b              fakeram7_256x34   z word, one address a track (words 128
                                                     to 255 unused)
=================================  ================  ======================================

Bank A is one circle and one z macro, and bank B the other two. One bank fills while the other is read,
so the single port of each macro serves either the conditioner or the pair generator. Each macro sits
behind a wrapper (``dvf_sram_circle``, ``dvf_sram_z``) that holds its clock gate and its test isolation.
In test mode the chip enable is held low and the read data comes from a scan register that captures the
macro's inputs, as in the block isolation of "A 16-Bit Microprocessor Chip for Cryptographic Operations
on Low-Resource Devices", section 2.4. Read data (218 ps typical) is registered in the wrapper in the cycle
in which it appears. The macros' Liberty is typical only, so their timing carries a 10% derate and every
figure that rests on it is an estimate. The project's own simulation models of both macros are in
tb/models/.

Clocks, resets and modes
------------------------

=========  ========  ================  =======================================
Clock      Period    Source            Domain
=========  ========  ================  =======================================
core_clk   924 ps    port, south edge  everything but the AXI slave
cfg_clk    1848 ps   port, north edge  AXI slave, registers and committed set
=========  ========  ================  =======================================

cfg_clk is divided from core_clk outside the block, and its rising edges fall on core_clk's. Both clocks
are created at their ports and timed as synchronous, so a value crossing between them is timed in one
core_clk period. The two trees are built to the same insertion delay, and the integration notes give both.

Each domain has its own active-low reset, synchronous to its clock and registered once on entry. The scan
flops have no asynchronous reset, so every reset is synchronous.

- trk_ready, vtx_valid and the AXI ready and valid outputs come from flops through one gate with the
  registered reset, so they are low in every cycle whose closing edge resets the logic behind them.
- Every clock gate is enabled while its domain's registered reset is asserted, so that gated lanes and
  macros see the reset edge.
- The configuration shadows: a commit copies the RW registers at once into the committed set in the
  cfg_clk domain. At every stream start the core loads that event's shadow, selected by the event tag,
  from the committed set. Loading both shadows from the live registers would expose uncommitted writes, and
  loading only at a commit would leave the other shadow stale.
- The event number counter counts trk_last words taken. It is cleared only when both resets are
  asserted together.

=========  =========  =======  =========================================  ======================================
Mode       test_mode  scan_en  Clocks                                     Purpose
=========  =========  =======  =========================================  ======================================
func       0          0        core_clk 924 ps, cfg_clk 1848 ps           operation
shift      1          1        both at 10 ns                              scan shift
capture    1          0        both at 10 ns                              scan capture, including the memory
                                                                          isolation registers
=========  =========  =======  =========================================  ======================================

The capture mode is timed because in it the isolation register drives the read-data register through the
wrapper's multiplexer, a path that func (test_mode 0) and shift (scan_en 1) both block. Without it that
short path would get no hold check.

Every flop is a scan flop (SDFH, with an inverting output, so chains invert). The eight chains are stitched
by placement after global placement, and none mixes the two clocks. Clock gates (``dvf_clock_gate``, an
ICG wrapper with its test enable on scan_en) sit on each lane and on each macro.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is tall, sized for 52% utilization at the start of
placement. Utilization counts standard cells after the scan swap, taps and macros over the core area, with
2 um halos around the macros. The floorplan script computes it from the scan netlist:

    A_core = (A_cells + A_macros) / 0.52,   H = sqrt(A_core / 1.6),   W = 1.6 H.

The macros cover 2 x 16.72 x 21.6 + 2 x 8.93 x 42.0 = 1,472 um^2. At about 50,000 cells of 0.12 um^2, with
11,000 flops that grow by 0.073 um^2 in the scan swap, that is about 160 x 100 um. The clock trees, hold
buffers and repair then add about ten points.

Two grids then fix the exact figures. The SRAMs' signal pins are on M4, and bank B is the mirror image of
bank A, so one M4 track pattern meets the pins of both banks only at certain core heights. The row count
moves to the nearest such height, and the die width is then set to 1.6 times the die height, rounded to
the 0.054 um site. With the scan netlist of the frozen RTL (9,340 um^2 of cells and 1,472 um^2 of macros)
this gives:

==========================  ======================  =====================
Figure                      Value                   Source
==========================  ======================  =====================
Rows                        420 of 0.27 um          pin alignment
Core                        184.032 x 113.4 um      3,408 sites wide
Die                         188.352 x 117.72 um     2.16 um margin
Die area                    22,173 um^2             frozen outline
Utilization at placement    52.2%                   floorplan check
==========================  ======================  =====================

The floorplan check holds the die to 1.6 times its height within one site and the utilization at the start
of placement to 52% within one point. The outline is frozen at RTL freeze.

The data flow runs west to east:

- West band: the track pins at mid-height, the input capture flops and the conditioner.
- Buffer field: bank A against the north edge and bank B against the south edge, mirrored about the centre
  line. The macros face their pins west, toward the conditioner and the pair generator. The z macro stands
  behind (east of) the circle macro with a channel of at least 8 um at its pin edge, for wiring and the hold
  buffers that the macros need. The pair generator sits in the channel between the banks.
- Lane field: one horizontal stripe for each lane, with the lane's first stage facing the buffer field,
  where its broadcast copy is placed.
- East band: the merge unit beside the vertex pins.
- North band: the AXI slave and the registers beside the AXI pins.

Signals route on M1 to M7. The grid uses M1 and M2 rails, straps on M5 to M7, macro straps over the
SRAMs' M4 supply pins, and M8 and M9 straps at the chip grid's pitch, which are the block's supply pins.
Static IR drop is held within 3% on VDD and on VSS, with each macro taken at 2 mW, which is an estimate
because the macros' abstracts carry no power data. The chip's grid has its own drop, and the two add.

Timing closure
--------------

Repair before routing works on estimated wires, so it keeps margins in hand: 10 ps of setup slack on
placement, 5 ps on global routes, and 10 ps of hold slack throughout. The hold margin is there because
extraction of the routed wires moves hold at the fast corner by several picoseconds, most of it in the
short scan and pipeline paths whose wires the estimates get wrong.

The last layout stage before fill is an ECO on the routed database. It extracts the wires with the kit's
rules, times every mode at SS and FF, and repairs setup to 5 ps and hold to 10 ps on those figures. Cells
that kept their master and place are locked while the new and resized ones are legalized, and only nets
whose pins changed are routed again. The stage reports slack, the endpoints under each margin and the
insertion of both trees before and after, so the same script serves as the last stage of any later change
to the routed database.

Vt plan
-------

Synthesis and placement use LVT as the base, with SLVT only where a path needs it and never above 25% of
cells. After closure a scripted leakage pass swaps cells to RVT by slack until RVT is at least 35% of cells,
with setup and hold met at the slow and fast corners, and records the typical-corner leakage before and
after. The shares count standard cells without fill, taps and decaps.

Verification
------------

The self-checking testbench (``tb/dvf_tb.sv``) is written from this specification and doc/interface.rst,
and checks every record against the reference model through vectors that ``tests/gen_cases.py`` writes
into tests/cases/. Unit benches check the lane bit for bit at high volume and the merge unit's
same-cycle and forwarding cases. doc/design_review.rst lists the run or check that covers each finding.
