include = "signoff/dvf_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/dvf_top/synth/dvf_top.v"
def = "build/dvf_top/final/dvf_top.def"
gds = "build/dvf_top/final/dvf_top.gds"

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
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops and stitched into eight chains after global placement"

# UNIT BENCHES
[[extra_bench]]
top = "dvf_lane_tb"
files = ["tb/dvf_lane_tb.sv"]
plusargs = ["+test=lane"]

[[extra_bench]]
top = "dvf_merge_tb"
files = ["tb/dvf_merge_tb.sv"]
plusargs = ["+test=merge"]

[power]
workload = "test=workload"
