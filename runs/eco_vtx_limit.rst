Release 1.1: the VTX_LIMIT ECO
==============================

Release 1.1 adds the VTX_LIMIT register (doc/eco_vtx_limit.rst) as an ECO on the routed database of
release 1.0 after its leakage pass. The RTL, model, bench and case changes are ``eco/vtx_limit.patch``,
which make applies to a copy under build/dvf_top_vtx_limit/src. The layout runs in that build folder:
the patched synthesis, the netlist patch and its placement and routing (``flow/eco_vtx_limit.tcl``), the
block's ECO stage with ECO_FROM = vtx_limit, fill, the leakage pass and the GDS. These figures come from
``make eco-vtx-limit`` at commit 49d97ac unless a line names another run.

Netlist change
--------------

The patched RTL synthesizes to 56,131 cells and 12,460 registers, against 55,504 and 12,439 for release
1.0. Every register of release 1.0 keeps its name. The patch script simulates the patched netlist and the
routed netlist of release 1.0 on the same random register, port and macro values, marks the compare points
that differ, and copies the patched cones back to the first routed nets with the same values and the same
registers and ports behind them. It then simulates the edited netlist again on new values, and derives the
patch again until three sets of 65,536 vectors show no difference. Four rounds were needed.

==================  ==============  ===========  ==========
Unit                Points changed  Cells added  Cells dead
==================  ==============  ===========  ==========
u_control           8               21           0
u_merge.u_emit      8               35           6
u_merge.u_table     65              79           80
u_pair_gen          1               2            0
u_regs              14              95           37
Total               96              232          123
==================  ==============  ===========  ==========

The table's 65 points are its entry and pending registers, whose next state reads the table clear, which
the last record sent now drives. Of the 232 cells, 21 are the new scan flops: 8 on cfg_clk at the end of
chain 7 (231 to 239 flops) and 13 on core_clk at the end of chain 5 (1,744 to 1,757). Each takes its clock
leaf and scan enable from the nearest register on its own branch, all ungated. The new cells were placed
at the centre of the cells that they join and legalized with every start cell locked, so no start cell
moved. 536 nets were routed again, with no router violation.

The patched database was proved equal to the patched RTL before the timing stage (the flow's equivalence
check, EQUIVALENT in 28 s).

Timing stage and leakage pass
-----------------------------

From build/dvf_top_vtx_limit/reports/eco.txt and leakage.txt, extracted wires:

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
Setup, func, SS                 -16.9 ps     +12.1 ps
Hold, func, SS                  +23.6 ps     +23.6 ps
Hold, func, FF                  +10.0 ps     +10.0 ps
Cells added, resized or moved   ---          15
Nets routed again               ---          61
core_clk insertion, SS          222.0 ps     222.0 ps
cfg_clk from core_clk, SS       +6.3 ps      +6.3 ps
==============================  ===========  ===========

The worst setup path before the repair ran from u_merge.u_emit.end_delay[2] to u_merge.u_emit.vtx_last,
through the new count compare::

    before  u_merge.u_emit.end_delay[2]$_DFF_P_ -> u_merge.u_emit.vtx_last$_DFF_P_      -16.9 ps
    after   u_merge.u_table.entry_score[133]$_DFF_P_ -> u_merge.u_emit.vtx_last$_DFF_P_  +12.1 ps

The worst hold endpoint at FF stayed the lane's centre delay line at +10.0 ps. The leakage pass then
swapped 77 cells to RVT: RVT 35.88% to 36.00%, SLVT 18.31%, and TT cell leakage 143.1 uW to 143.0 uW
(release 1.0: 143.1 uW).

What failed on the way
----------------------

- The first runs of the patch script reused routed nets that matched on the random values but not in
  function: the decodes of single addresses (read_data[0..3], r_error, committed_vtx_limit[2]) and a net
  that equals the reset or a write to another register, which differs from the plain reset on about one
  vector in 100,000. The script now reuses a net only where the registers and ports behind it match too,
  checks every reused net in each round, and derives the patch again on the vectors that differ.
- The first timing stage padded 783 endpoints that met hold narrowly with 681 buffers, although none was
  under the margin. cells_added came to 913, over the goal of 800. The ECO's repair now mends only
  endpoints under the margins and moves no cell (tools/README.rst, "ECO"), and added 15 cells.
- The first sign-off of the ECO failed electrical::

      fail port_buffers: 12 ports meet logic with no buffer or pad between: s_axi_araddr[0], ...

  The patch joined the new address decode to the port nets themselves. It now joins the output of each
  port's input buffer, and the check passed.
- The record check failed until the ECO's row of runs/signoff.csv was written by a ``--record`` run.

Sign-off
--------

``signoff run signoff/dvf_top_vtx_limit.toml --record`` on that layout gave SIGNOFF PASS with 29 checks
and wrote the ECO's rows of runs/signoff.csv. The frozen check compared the final layout with release
1.0's DEF and found no change beyond the listed exceptions (``signoff/dvf_top_vtx_limit.frozen.toml``,
which ``make vtx-limit-frozen`` writes again from both layouts and compares)::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 125 changes
            note: clock_tree: frozen.except allows 21 changes
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS dvf_top_vtx_limit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ===============  ===============  ===================
Figure                          Release 1.0      Release 1.1      Goal or limit
==============================  ===============  ===============  ===================
cells_added                     ---              232              at most 800
cells_moved                     ---              2                at most 20
cells_removed                   ---              123
cells_resized                   ---              54
nets_rerouted                   ---              795
Setup, func, SS                 +21.5 ps         +21.5 ps         >= 0
Hold, func, SS / TT / FF        +23.5 / +15.4 /  +23.5 / +15.4 /  >= 0
                                +9.6 ps          +9.6 ps
Static IR drop, VDD / VSS       1.25% / 0.85%    1.25% / 0.85%    <= 3% (estimates)
Power, workload, TT             55.0 mW          55.0 mW          (estimate)
Cells after synthesis           55,500           56,127
Coverage, lines / branches      99.6% / 99.5%    99.7% / 99.6%    >= 90%
Mutants, all / control          28 of 30 /       28 of 30 /       26 of 30 / 14 of 20
                                18 of 20         18 of 20
==============================  ===============  ===============  ===================

The two moved cells are ``_102807_`` (AND3x2 to AND3x4) and ``_103020_`` (OR2x2 to OR2x4), which the
timing stage upsized on the new vertex-record paths and legalization then moved to free sites. The worst
setup path at sign-off is unchanged, in the lane's divider u_ex_divider, and the worst hold at FF is still
a scan input of the lane's centre delay line. The four mutant survivors are release 1.0's (runs/function.rst).

The project's own checks passed on the ECO's database: scan shift and capture through all eight chains
(5,288 cycles, chain 5 at 1,757 flops and chain 7 at 239), the four-state runs after each reset including
test=vtx_limit_reset, the Vt mix (SLVT 18.3%, RVT 36.0%), the clock report (core_clk 222.0 ps, cfg_clk
+6.3 ps from it at SS) and the floorplan check on the final layout.

A weakness that the hand-off's budget check showed: the patch joined the reset logic of nine new
registers to ``_065537_``, an INVx1 that drives the inverted configuration reset, because it was the first
routed net with the right values and support. Its fanout went from 5 to 14 and its slew from 96 to 197 ps
at SS, and the clock-to-output arcs of the AXI and vertex outputs in the slow view grew by 33 to 87 ps
(s_axi_rvalid 442.5 to 529.7 ps of 990). Every budget still holds, and the timing stage repairs only
misses. The patch script does not yet weigh a net's drive and load when it chooses among equal nets.

Not checked: the patch script stops on a changed output port, a new clock gate or a register changed at
another pin than D, and it has not been tried on new flops behind a clock gate or on a changed clock gate
enable, which it handles in its code.

Fresh rebuild and hand-off
--------------------------

``make signoff`` ran as one command in a fresh checkout of commit 30398d1 with an empty home folder, and
took 72.0 minutes. It rebuilt release 1.0 to the GDS, made the ECO on it and signed off both::

    SIGNOFF PASS dvf_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dvf_top_vtx_limit: 30 passed; not applicable: antenna, rebuilt, levels, faults
    build/dvf_top/signoff.status: 0
    build/dvf_top/checks.status: 0
    build/dvf_top_vtx_limit/signoff.status: 0
    build/dvf_top_vtx_limit/checks.status: 0

The DEF of each release came out with the same SHA-256 as the one described above, so release 1.0 still
rebuilds exactly after the changes to the ECO stage's script, and the ECO repeats. The ECO's run compared
its figures with its rows of runs/signoff.csv this time (30 checks). The own checks passed on both: scan
shift and capture (5,249 and 5,288 cycles), the four-state runs, the Vt mix, the clock report, the
floorplan check on the final layout, and the rewritten frozen exceptions matched the committed list.

``make handoff`` in the same checkout wrote the views of both releases in 7.6 minutes, each with func
Liberty at SS, TT and FF and shift Liberty at SS and FF, and all eight chains had their scan arcs in both
shift views. Both slow views passed the port budgets; release 1.1's figures are in doc/integration.rst.

Release run
-----------

``signoff run signoff/dvf_top_vtx_limit.toml --release`` ran in the same fresh checkout, moved on to commit
f5c81b1 (whose later commits changed documents and comments only), beside the locked limits, on the layout
that make signoff had built. It took 22.4 minutes::

    PASS  lock         1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dvf_top_vtx_limit: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open. At the release bars only the top bench counts: it reached 99.6% of lines and 99.6% of
branches, and caught 28 of 30 and 18 of 20 mutants, with the same four survivors as release 1.0.
