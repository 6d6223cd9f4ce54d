source flow/settings.tcl
source flow/stage_checks.tcl

# The routed database comes in through ECO_FROM, so that the same stage can close any later change to it.
read_db $::env(BUILD)/$::env(ECO_FROM).odb
set ::clock_tree_built 1
source flow/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(BUILD)/reports
file mkdir $reports
set summary [open $reports/eco.txt w]
proc note {text} {
    puts $::summary $text
    puts $text
}

# FIGURES ON EXTRACTED WIRES
# Slack of every scene, the endpoints under the flow's margins, and the clock arrivals at the registers
# of both trees in the functional mode.
proc margin_misses {scene side margin} {
    with_output_to_variable text {
        report_checks -scenes [list $scene] -path_delay $side -slack_max $margin -group_path_count 100000 \
            -endpoint_path_count 1 -format end
    }
    set count [regexp -all -line {\((MET|VIOLATED)\)\s*$} $text]
    if {$count == 0 && 1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side] < $margin} {
        error "margin_misses: no endpoint read from the report of $scene"
    }
    return $count
}

proc extracted_figures {label} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
        set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
        note [format "%-6s %-14s setup wns %7.1f ps, %4d ends under %g ps   hold wns %7.1f ps, %4d ends under %g ps" \
            $label $name $setup [margin_misses $name max $::route_setup_margin] $::route_setup_margin \
            $hold [margin_misses $name min $::hold_margin] $::hold_margin]
    }
    set mode [lindex $::timing_modes 0]
    foreach scene [list ${mode}_slow ${mode}_fast] {
        set means {}
        foreach clock {core_clk cfg_clk} {
            set times [lmap pin [register_clock_pins $clock] { clock_arrival $pin $clock $scene }]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set means $clock $mean
            note [format "%-6s %-14s %-8s insertion mean %6.1f ps, min %6.1f, max %6.1f, spread %5.1f ps over %d registers" \
                $label $scene $clock $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
        }
        note [format "%-6s %-14s cfg_clk %+.1f ps from core_clk" $label $scene \
            [expr {[dict get $means cfg_clk] - [dict get $means core_clk]}]]
    }
}

proc worst_paths {file} {
    set fast [lmap mode $::timing_modes { string cat $mode _fast }]
    set slow [lmap mode $::timing_modes { string cat $mode _slow }]
    report_checks -scenes $fast -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1 > $file.hold_fast.txt
    report_checks -scenes $slow -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1 > $file.setup_slow.txt
}

extracted_figures before
worst_paths $reports/eco_before

# LAYOUT BEFORE THE REPAIR
# Each cell's master and place, and each net's pins, so that only what the repair touched is placed
# and routed again.
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# REPAIR
ration_slvt
global_route -start_incremental
repair_design
# A later change can narrow the repair through REPAIR_OPTIONS, so that it leaves endpoints that already
# meet the margins as they are.
set repair_options [expr {[info exists ::env(REPAIR_OPTIONS)] ? $::env(REPAIR_OPTIONS) : {}}]
set guard [electrical_guard_start $timing_modes]
repair_timing -setup_margin $route_setup_margin -hold_margin $hold_margin {*}$repair_options
electrical_guard_end $guard

# Cells that kept their master and place are locked, so that legalization moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master
    if {[[$inst getMaster] getName] eq $master && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed, or that reach a cell that was added, resized or moved, lose their wires and
# are routed again. The global router follows the same edits.
set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set removed_cells [llength [lmap name [dict keys $cells_before] { if {[$block findInst $name] eq "NULL"} { set name } else continue }]]
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note [format "repair: %d cells added, resized or moved, %d removed, %d nets routed again" \
    $changed_cells $removed_cells [dict size $touched]]
global_route -end_incremental
check_slvt

# ROUTES
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
puts "antenna violations: [check_antennas -report_file $reports/eco_antennas.rpt]"
global_connect

extracted_figures after
worst_paths $reports/eco_after
close $summary

write_db $::env(BUILD)/eco.odb
write_def $::env(BUILD)/eco.def
