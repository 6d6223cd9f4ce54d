First full pass to GDS and sign-off
===================================

The layout of commit aa971b8's flow (RTL of f0f3b1b) went from the placed database through the clock
trees, routing and fill to a GDS, and one whole sign-off run judged it before the leakage pass. The run
failed on two items:

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
            fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": s_axi_wdata[16], ... and 13 more
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for dvf_top: run once with --record, and commit it
    SIGNOFF FAIL dvf_top (not signed off): 27 passed; failed: structure, record

Both structure items are the register map's own: the slave answers only OKAY and SLVERR, so bit 0 of
each response is constant, and no register has a field above bit 15, so the upper write data and its
strobes are not read. They are now allowed with that reason. The record needs a run with ``--record``.

Cause and fix on the way
------------------------

- The first detailed route stopped on 406 SRAM pins with no access point. The macros sat flush with the
  core edge, which left their M4 pins between tracks (42 nm off in bank A, 24 nm in bank B). The floorplan
  now picks the nearest row count at which one track pattern meets the pins of both banks (420 rows, core
  183.384 x 113.4 um) and lays the M4 tracks through them.
- Taking the SRAM clock pins off the tree left each wrapper's gate output unbuffered (445 ps slew) and
  clocked the SRAMs 230 ps after the registers (-207 ps of hold). Each SRAM sits alone behind its own
  gate, so the pins stay on the register tree, which puts them within 2 to 8 ps of the register mean.
- The cfg_clk tree is far smaller than core_clk's, so seven buffers ahead of its root bring its
  insertion to core_clk's: 227.1 against 222.1 ps at SS, 135.8 against 128.2 ps at FF (extracted).

Figures
-------

=================================  ==========  ==========  =========  =========
Stage (slack in ps)                func SS     func FF     hold SS    hold FF
                                   setup       setup
=================================  ==========  ==========  =========  =========
Placement, ideal clocks            +43.1                   -8.6
Clock trees, after repair          +19.9       +148.2      +16.7      +8.9
Global route, after repair         +15.2       +140.8      +21.0      +10.0
Sign-off (extracted)               +27.5       +147.4      +20.0      +2.2
=================================  ==========  ==========  =========  =========

Shift and capture have at least +4.78 ns of setup and the same hold as func. Global routing ended with
no overflow, and detailed routing with no violations after seven iterations (301,182 um of wire on M2 to
M7, 619,911 vias). The sign-off run measured 56.1 mW on the workload, a static drop of 1.18% on VDD and
0.82% on VSS, clock skew 19.9 ps, port-register skew 9.9 ps and clock slew 52.3 ps. DRC found no marker
beyond the stock ones (the deck ran on 46 of 228 windows), and LVS passed. 61,256 cells are placed,
3,842 of them hold buffers, at 55.3% utilization after routing; SLVT is 20.1% and RVT 0%.

Figures that involve the SRAMs (their timing, the drop, 14.1 mW of macro power) rest on typical-only or
estimated data and are estimates.

Left open: FF hold has only 2.2 ps, against the flow's 10 ps aim; the trees are matched on placement
estimates, not rebalanced after routing; LVS traces metal only, with the SRAMs as black boxes, and the kit
has no antenna rules.

Leakage pass
------------

``make leakage`` then swapped cells with slack from LVT and SLVT to their RVT twins on the routed
database, most slack first, giving a swap back wherever a path failed, and stopped at 36% RVT, one point
above the floor, to leave room for later hold buffers. From its own report (flow's timing with extracted
wires):

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
RVT, LVT, SLVT share (%)    0, 80, 20     36, 45, 19
TT leakage, cells           177.1 uW      149.0 uW
TT leakage, block           692.6 uW      664.6 uW
func SS setup, hold (ps)    19.5, 20.0    19.1, 20.1
func FF setup, hold (ps)    146.1, 2.5    145.7, 2.5
==========================  ============  ============

22,048 cells were swapped and 193 given back. The block's leakage includes 515.6 uW of SRAM leakage from
their typical-only Liberty, an estimate. The sign-off run on this layout is recorded in
runs/signoff.csv.
