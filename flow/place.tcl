source flow/settings.tcl

read_db $::env(BUILD)/pdn.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan enable gets its own tree once the chains are stitched, so placement leaves it alone.
set_dont_touch [get_nets scan_en]

# The utilization that placement starts from is kept in the database for the floorplan check.
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
odb::dbDoubleProperty_create $block placement_start_utilization [expr {$used / ([$core dx] * double([$core dy]))}]

global_placement -timing_driven -density $place_density

write_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def
