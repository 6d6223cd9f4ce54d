source flow/settings.tcl
source flow/stage_checks.tcl

read_db $::env(BUILD)/cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set reports $::env(BUILD)/reports
file mkdir $reports

# ROUTES
# Without -allow_congestion the router stops with an error while any overflow is left.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes

# REPAIR
ration_slvt
global_route -start_incremental
repair_design
# A build can narrow the repair through REPAIR_OPTIONS, so that it leaves endpoints that already meet
# the margins as they are.
set repair_options [expr {[info exists ::env(REPAIR_OPTIONS)] ? $::env(REPAIR_OPTIONS) : {}}]
set guard [electrical_guard_start $timing_modes]
repair_timing -setup_margin $route_setup_margin -hold_margin $hold_margin {*}$repair_options
electrical_guard_end $guard
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement
report_scenes
check_slvt

# ANTENNAS
# The technology LEF of the kit has no antenna rules, so the check is run for its count alone.
puts "antenna violations: [check_antennas -report_file $reports/antennas_global.rpt]"

report_wire_length -summary -global_route
write_db $::env(BUILD)/global_route.odb
write_def $::env(BUILD)/global_route.def
