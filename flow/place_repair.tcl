source flow/settings.tcl

read_db $::env(BUILD)/scan_stitch.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design

# A build may repair in LVT first, with the SLVT cells that repair could pick barred, so that SLVT goes
# only to the paths that sizing and buffering in LVT cannot mend.
if {[info exists repair_lvt_first] && $repair_lvt_first} {
    set slvt_cells {}
    foreach cell [get_lib_cells *_ASAP7_75t_SL] {
        if {![get_property $cell dont_use]} {
            lappend slvt_cells $cell
        }
    }
    set_dont_use $slvt_cells
    repair_timing -setup
    unset_dont_use $slvt_cells
}
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement

global_connect

write_db $::env(BUILD)/place_repair.odb
write_def $::env(BUILD)/place_repair.def
