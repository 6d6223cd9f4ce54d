source flow/settings.tcl

read_db $::env(BUILD)/global_route.odb

# The router weighs nets by their slack in the functional mode alone, which saves loading the test modes.
set ::clock_tree_built 1
set timing_modes [lindex $timing_modes 0]
source flow/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(BUILD)/reports
file mkdir $reports

# ROUTES
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ANTENNAS
puts "antenna violations: [check_antennas -report_file $reports/antennas_detail.rpt]"

report_wire_length -summary -detailed_route
write_db $::env(BUILD)/detail_route.odb
write_def $::env(BUILD)/detail_route.def
