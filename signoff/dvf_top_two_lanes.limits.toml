# Lishui-DVF slice with two lanes, flat block on ASAP7: the specification's limits
kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000 cells before scan at two lanes

# cfg_clk is divided from core_clk outside the block and timed as synchronous
related_clocks = [["core_clk", "cfg_clk"]]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.924
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.848
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# track input, west edge, against core_clk
[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# vertex output, east edge, against core_clk
[[timing.port]]
name = "vtx_*"
modes = ["func"]
output_ns = [0.0, 0.415]

# AXI4-Lite, north edge, against cfg_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the macros' abstracts carry no power data
[power]
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram7_256x34 = 2.0

# sustained throughput: one event every 18 bunch crossings
[[goal]]
figure = "bench_event_cycles"
max = 486

# last vertex record after the event's last accepted track
[[goal]]
figure = "bench_vertex_latency_cycles"
max = 450

# the event limit at two lanes
[[goal]]
figure = "bench_event_tracks"
min = 36

# outline fixed at the derivative's RTL freeze: 1.6 times as wide as tall, 52% utilization at the start
# of placement with the scan netlist; die 247.104 x 154.440 um
[[goal]]
figure = "die_area_um2"
max = 38163
