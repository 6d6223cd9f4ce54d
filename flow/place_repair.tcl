source flow/settings.tcl
source flow/stage_checks.tcl

read_db $::env(BUILD)/scan_stitch.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design

# SCAN ENABLE TREE
# A build may keep the scan-enable buffers as repair_design leaves them. No functional path gives the
# tree slack that would stop later sizing and threshold swaps from weakening it, and a weak buffer there
# breaks the slew limit in shift. The buffers are found from the port through buffers and inverters down
# to the scan flops, and their nets stay open to hold buffers at the flops.
if {[info exists keep_scan_enable_tree] && $keep_scan_enable_tree} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set kept 0
    set sinks 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    $inst setDoNotTouch 1
                    incr kept
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    incr sinks
                }
            }
        }
        set nets $next
    }
    puts "scan enable tree: $kept buffers and inverters kept, $sinks loads"
}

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
    set guard [electrical_guard_start]
    repair_timing -setup
    electrical_guard_end $guard
    unset_dont_use $slvt_cells
}
set guard [electrical_guard_start]
repair_timing -setup
electrical_guard_end $guard

detailed_placement
optimize_mirroring
check_placement

global_connect

write_db $::env(BUILD)/place_repair.odb
write_def $::env(BUILD)/place_repair.def
