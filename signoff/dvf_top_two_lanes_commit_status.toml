include = ["signoff/dvf_top_two_lanes.limits.toml", "signoff/dvf_top_two_lanes_commit_status.frozen.toml"]
design = "build/dvf_top_two_lanes_commit_status/src/design.json"
patience = 4

# RELEASE 2.2
# STATUS bit 0 mended as an ECO on release 2.1's final database. The design is release 2.0's patched copy
# of the sources with the commit status patch. files.synth is the patched RTL synthesized with the
# operator choices of release 2.0's synthesis, whose lanes the final netlist keeps (make
# two-lanes-commit-status-synth).
[files]
synth = "build/dvf_top_two_lanes_commit_status/synth_like/dvf_top_two_lanes.v"
def = "build/dvf_top_two_lanes_commit_status/leakage/dvf_top_two_lanes.def"
gds = "build/dvf_top_two_lanes_commit_status/leakage/dvf_top_two_lanes.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Drivers and loads of every port, and budgets for the resets and the test ports, which the
# specification leaves to the block.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.462]

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 0.924]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2772]
output_ns = [0.0, 0.2772]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The capture mode times the memory isolation paths that func and shift both block.
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["build/dvf_top_two_lanes_commit_status/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/dvf_top_two_lanes_commit_status/src/tb/models/fakeram7_256x34.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops and stitched into eight chains after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, which differ in bit 1 of the response alone"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
         "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register has a field above bit 15 and unused bits ignore writes, so the upper half of the write data and its strobes are not read"

# UNIT BENCHES
[[extra_bench]]
top = "dvf_lane_tb"
files = ["build/dvf_top_two_lanes_commit_status/src/tb/dvf_lane_tb.sv"]
plusargs = ["+test=lane"]

[[extra_bench]]
top = "dvf_merge_tb"
files = ["build/dvf_top_two_lanes_commit_status/src/tb/dvf_merge_tb.sv"]
defines = ["MERGE_LANES=2"]
plusargs = ["+test=merge"]

# The chip's grid joins the block on its M9 straps, which are the block's supply pins, along their
# whole length. The block is therefore fed over those pins, as the drop check does without sources, and
# the chip's drop down to the straps is the chip's share of the limit.
[power]
workload = "test=workload"

# PROJECT MARGINS AND CEILINGS
# The project's own margins over the limits and release 2.1's ceilings: 10 ps of setup at SS, 8 ps of
# hold at FF, power within 90.84 mW and cell area within 18,385.6 um^2 with the spares.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "power_mw"
max = 90.84

[[goal]]
figure = "cell_area_um2"
max = 18385.6

# FROZEN DESIGN AND THE ECO'S OWN TARGETS
# The start is release 2.1's final database, spare cells included. The patch makes the same change as
# release 1.3's in 37 cells, and the goals allow twice that and 20 moved cells. The exceptions are listed by name in the included file,
# which make writes from both layouts (make two-lanes-commit-status-frozen), and the same three kinds are
# left out as for release 1.3.
[frozen]
start = "build/dvf_top_two_lanes_spares_recovery/leakage/dvf_top_two_lanes.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the new pending flop of STATUS, dead logic of the changed cone, and resized cells moved by legalization"

[[goal]]
figure = "cells_added"
max = 74

[[goal]]
figure = "cells_moved"
max = 20
