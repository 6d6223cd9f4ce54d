source flow/settings.tcl

read_db $::env(BUILD)/scan_stitch.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement

global_connect

write_db $::env(BUILD)/place_repair.odb
write_def $::env(BUILD)/place_repair.def
