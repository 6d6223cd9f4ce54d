source flow/settings.tcl
source flow/stage_checks.tcl

read_db $::env(BUILD)/finish.odb
set ::clock_tree_built 1
source flow/scenes.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set reports $::env(BUILD)/reports
file mkdir $reports
set summary [open $reports/final.txt w]

# TIMING BY SCENE
foreach scene [sta::scenes] {
    set values {}
    foreach side {max min} {
        lappend values [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts $summary [format "%-16s setup wns %8.1f ps tns %10.1f ps   hold wns %8.1f ps tns %10.1f ps" [$scene name] {*}$values]
}

# CELLS AND AREA
# Utilization counts standard cells, taps and macros over the core, and leaves the fill out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr cells
    }
}
set counts [vt_counts]
puts $summary [format "utilization %.1f %% of %.0f um2 (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}] $core_area]
puts $summary "cells $cells (LVT [dict get $counts L], SLVT [dict get $counts SL], RVT [dict get $counts R]), fill $fill"
puts $summary [format "slvt share %.2f %%" [expr {100.0 * [slvt_share]}]]

# ROUTES
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set markers [llength [regexp -all -inline -line {^violation type:} [exec cat $reports/route_drc.rpt]]]
}
puts $summary "router violations $markers"
close $summary
puts [exec cat $reports/final.txt]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
