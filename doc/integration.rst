Integration notes
=================

These notes are for the chip that places nine ``dvf_top`` slices, one per phi sector. The ports and
registers are specified in doc/interface.rst.

Placement and pins
------------------

The block is a rectangle 1.6 times as wide as it is tall. The track input pins sit at mid-height on the
west edge, the vertex output pins on the east edge, the AXI4-Lite pins with cfg_clk and cfg_rst_n on the
north edge, and core_clk, core_rst_n and the test pins on the south edge. The upstream track finder sits
across the die, so the track input is budgeted for a long wire run (600 ps of the 924 ps cycle outside the
block); the vertex merger sits beside the east edge (415 ps outside).

Signals use M1 to M7 inside the block. M8 and M9 carry only the supply straps, at a pitch of 20 um, and
these straps are the block's supply pins. The chip's grid must join them on M9. The block's own static IR
drop is part of the 3% that the chip allows per rail, and the chip's grid adds its own.

Clocks
------

core_clk (924 ps) and cfg_clk (1848 ps) are timed as synchronous. cfg_clk must be divided from core_clk
with its rising edges on core_clk's, and both must reach the block's pins with the same skew that the
chip's tree gives core_clk alone. Paths between the two clocks are timed in one core_clk period, so a
phase offset between the pins eats into that period. Inside the block the two trees are built to the same
insertion delay, as measured on the extracted layout of the sign-off run:

=========  ===============  ===============
Clock      Mean insertion   Mean insertion
           at SS            at FF
=========  ===============  ===============
core_clk   222.1 ps         128.2 ps
cfg_clk    227.1 ps         135.8 ps
=========  ===============  ===============

The registers on the port paths lie within 10.3 ps of their clock's mean. The chip's tree should reach both
pins with these latencies in mind.

Resets
------

core_rst_n and cfg_rst_n are active low and synchronous to their clocks, with their own input budgets
(462 ps and 924 ps outside the block). cfg_rst_n is the AXI4-Lite ARESETn and must reset the master with
the slave. Asserting both together also clears the event number that the vertex records carry.

Test
----

test_mode and scan_en are held low in operation. Scan shift runs at 10 ns on both clocks, with test_mode
and scan_en high. There are eight chains: scan_in[k] to scan_out[k], chains 0 to 6 on core_clk and chain 7
on cfg_clk. The chains invert, because the scan flops have an inverting output, and their lengths are given
by the flow (scan_chains.txt in the build folder).

Timing views and models
-----------------------

``make handoff`` writes the views into build/dvf_top/handoff/: the GDS, an abstract LEF (which blocks
every layer over the block, M8 and M9 included, apart from the supply pins), Liberty views at SS, TT and
FF in func mode, the final netlist, the SDC of each mode, SPEF at the slow and fast corners, and the
Vt-mix report. The kit has one set of extraction rules, so the two SPEF files differ only in the fourth
digit. Each view is read back once by an open tool.

The SRAM macros have typical-corner Liberty only, so every figure that rests on them carries a 10% derate
and is an estimate. The macros' abstracts carry no power data, and each macro is taken at 2 mW.
