source flow/settings.tcl

read_db $::env(BUILD)/place_repair.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set reports $::env(BUILD)/reports
file mkdir $reports

# TIMING AT SS, FUNCTIONAL MODE
set summary [open $reports/summary.txt w]
puts $summary [format "setup wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# AREA AND VT MIX
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
        dict incr counts tap
        continue
    }
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    dict incr counts $vt
    if {[$master isSequential]} {
        dict incr counts sequential
    }
}
set logic [expr {[dict get $counts L] + [dict get $counts SL] + ([dict exists $counts R] ? [dict get $counts R] : 0)}]
puts $summary [format "utilization %.1f %% (cells, taps and macros over the core)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "cells $logic, registers and clock gates [dict get $counts sequential], taps [dict get $counts tap]"
puts $summary [format "vt mix LVT %.1f %%, SLVT %.1f %%" [expr {100.0 * [dict get $counts L] / $logic}] [expr {100.0 * [dict get $counts SL] / $logic}]]
close $summary

report_checks -path_delay max -group_path_count 50 -format end > $reports/endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/worst_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
