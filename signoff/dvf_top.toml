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
