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
phase offset between the pins eats into that period. The insertion delays of both trees inside the block
are given in runs/ once the trees are built.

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

The SRAM macros have typical-corner Liberty only, so every figure that rests on them carries a 10% derate
and is an estimate. The macros' abstracts carry no power data, and each macro is taken at 2 mW.
