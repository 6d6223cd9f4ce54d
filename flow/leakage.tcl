source flow/settings.tcl
source flow/stage_checks.tcl

read_db $::env(BUILD)/finish.odb
set ::clock_tree_built 1

# CORNERS
# The typical libraries are read before any scene exists, and serve the leakage figures alone.
set typical_liberty [lmap file $::env(LIBERTY) { string map {_SS_ _TT_} $file }]
foreach file $typical_liberty {
    if {$file ni $::env(LIBERTY)} {
        read_liberty $file
    }
}
source flow/scenes.tcl
define_scene typical -mode func -liberty $typical_liberty
set_mode [lindex $timing_modes 0]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set judged_scenes {}
foreach scene [sta::scenes] {
    if {[$scene name] ne "typical"} {
        lappend judged_scenes $scene
    }
}

# FIGURES
proc scene_slack {scene side} {
    expr {1e12 * [sta::worst_slack_scene $scene $side]}
}

proc scene_slacks {} {
    set slacks {}
    foreach scene $::judged_scenes {
        dict set slacks [$scene name] [list [scene_slack $scene max] [scene_slack $scene min]]
    }
    return $slacks
}

proc vt_shares {} {
    set counts [vt_counts]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    dict map {vt count} $counts { expr {100.0 * $count / $total} }
}

# Leakage in watts at the typical corner, by group of report_power, and of the standard cells together.
proc typical_leakage {} {
    with_output_to_variable text [list report_power -scene typical -digits 4]
    set leakage {}
    foreach {line group value} [regexp -all -inline -line {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+(\S+)} $text] {
        dict set leakage $group $value
    }
    dict set leakage cells [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational] + [dict get $leakage Clock]}]
    return $leakage
}

set start_slacks [scene_slacks]
set start_shares [vt_shares]
set start_counts [vt_counts]
set start_leakage [typical_leakage]
report_scenes
puts [format "start: RVT %.2f %%, LVT %.2f %%, SLVT %.2f %%, typical leakage of the cells %.4g W" \
    [dict get $start_shares R] [dict get $start_shares L] [dict get $start_shares SL] [dict get $start_leakage cells]]

# A build may hold the pass to the slew, capacitance and fanout limits (electrical_guard), and then
# needs the violations and masters that it starts from.
set electrical_guard [expr {[info exists electrical_guard] && $electrical_guard}]
if {$electrical_guard} {
    set start_violations [electrical_violations $timing_modes]
    puts "electrical: [dict size $start_violations] violations at the start"
    set start_masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set start_masters $inst [$inst getMaster]
    }
}

# FLOORS
# A swap may take setup slack down to the reserve and hold slack down to the flow's hold margin,
# or to where a scene already stood if that was lower.
set setup_reserve 10
set floors {}
dict for {name slacks} $start_slacks {
    lassign $slacks setup hold
    dict set floors $name max [expr {min($setup, $setup_reserve)}]
    dict set floors $name min [expr {min($hold, $hold_margin)}]
}

# CANDIDATES
# Clock buffers and clock gates keep their Vt, because a slower branch of a tree moves skew and hold
# at every register below it.
proc sta_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin ne "NULL" && $pin ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

set db [ord::get_db]
set pool {}
set twins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$inst isDoNotTouch]} continue
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base]} continue
    if {1 in [lmap pin [sta_pins $inst] { expr {[$pin is_driver] && [sta::is_clock $pin]} }]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
    if {[get_lib_cells -quiet */${base}_ASAP7_75t_R] eq ""} {
        error "leakage: no Liberty for ${base}_ASAP7_75t_R, so the RVT libraries are missing from the session"
    }
    lappend pool $inst
    dict set twins $inst [list $master $twin]
}
puts "candidates: [llength $pool] LVT and SLVT cells outside the clock trees"

# Worst slack in ps of the paths through a cell, over every scene.
proc cell_slack {inst} {
    set worst 1e30
    foreach pin [sta_pins $inst] {
        if {[sta::is_clock $pin]} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# REVERSAL
# A failing path gives back half of the swapped cells on it, those with the least slack first, so
# that one late path does not cost a whole batch. Where none lies on the path, the swapped cells on
# its nets and clock leaves go instead. A hold failure looks at registers first, since a slower data
# cell only helps hold. A failure that no swapped cell touches takes the whole batch back.
proc failing_ends {} {
    set ends {}
    foreach scene $::judged_scenes {
        foreach side {max min} {
            set floor [dict get $::floors [$scene name] $side]
            if {[scene_slack $scene $side] >= $floor} continue
            foreach end [find_timing_paths -path_delay $side -scenes [$scene name] -slack_max $floor \
                -group_path_count 1000 -endpoint_path_count 1] {
                lappend ends [list $side $end]
            }
        }
    }
    return $ends
}

proc by_slack {batch insts} {
    set ranked [lmap inst $insts { list $inst [dict get $batch $inst] }]
    lmap entry [lsort -real -index 1 $ranked] { lindex $entry 0 }
}

# The layout database escapes the brackets in instance names, and the timer does not.
proc db_inst {cell} {
    [ord::get_db_block] findInst [get_full_name $cell]
}

proc swapped_near {side end batch} {
    set on_path {}
    set near {}
    foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} continue
        set inst [db_inst $cell]
        if {[dict exists $batch $inst]} {
            lappend on_path $inst
        }
        foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
            foreach neighbour [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
                set inst [db_inst $neighbour]
                if {[dict exists $batch $inst]} {
                    lappend near $inst
                }
            }
        }
    }
    foreach group [list $on_path $near] {
        set group [lsort -unique $group]
        if {$side eq "min"} {
            set registers [lmap inst $group {
                expr {[[$inst getMaster] isSequential] ? $inst : [continue]}
            }]
            if {[llength $registers]} {
                set group $registers
            }
        }
        if {[llength $group]} {
            return [by_slack $batch $group]
        }
    }
    return {}
}

proc swap_back {inst} {
    $inst swapMaster [lindex [dict get $::twins $inst] 0]
}

proc reverse_failures {batch} {
    set reversed 0
    while {[llength [set ends [failing_ends]]]} {
        set progress 0
        foreach entry $ends {
            lassign $entry side end
            set insts [swapped_near $side $end $batch]
            foreach inst [lrange $insts 0 [expr {([llength $insts] + 1) / 2 - 1}]] {
                if {![dict exists $batch $inst]} continue
                swap_back $inst
                dict unset batch $inst
                incr reversed
                incr progress
            }
        }
        if {$progress == 0} {
            foreach inst [dict keys $batch] {
                swap_back $inst
                incr reversed
            }
            set batch {}
            if {[llength [failing_ends]]} {
                error "leakage: paths fail with every swap of the batch taken back"
            }
            break
        }
    }
    return $reversed
}

set batch_limit 4000

# SLVT TO LVT
# A build may first move SLVT cells with slack to their LVT twins (LEAKAGE_SLVT_TO_LVT), which leak several
# times less, before the RVT swaps. The batches and reversals are those below. Each cell keeps its RVT twin for later.
set slvt_moved 0
if {[info exists ::env(LEAKAGE_SLVT_TO_LVT)] && $::env(LEAKAGE_SLVT_TO_LVT)} {
    set rvt_twins {}
    set lvt_pool {}
    foreach inst $pool {
        lassign [dict get $twins $inst] master rvt
        dict set rvt_twins $inst $rvt
        if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} continue
        set lvt [$db findMaster ${base}_ASAP7_75t_L]
        if {$lvt eq "NULL" || [$lvt getWidth] != [$master getWidth]} continue
        lappend lvt_pool $inst
        dict set twins $inst [list $master $lvt]
    }
    foreach threshold {200 120 80 50 30 20} {
        while {[llength $lvt_pool]} {
            set ranked {}
            foreach inst $lvt_pool {
                set slack [cell_slack $inst]
                if {$slack >= $threshold} {
                    lappend ranked [list $inst $slack]
                }
            }
            if {![llength $ranked]} break
            set ranked [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$batch_limit - 1}]]
            set batch {}
            set done {}
            foreach entry $ranked {
                lassign $entry inst slack
                dict set done $inst 1
                if {[$inst swapMaster [lindex [dict get $twins $inst] 1]]} {
                    dict set batch $inst $slack
                }
            }
            set lvt_pool [lmap inst $lvt_pool { expr {[dict exists $done $inst] ? [continue] : $inst} }]
            set reversed [reverse_failures $batch]
            incr slvt_moved [expr {[dict size $batch] - $reversed}]
            puts [format "threshold %3d ps: %5d SLVT to LVT, %4d given back, SLVT %.2f %%" \
                $threshold [dict size $batch] $reversed [dict get [vt_shares] SL]]
        }
    }
    dict for {inst rvt} $rvt_twins {
        dict set twins $inst [list [$inst getMaster] $rvt]
    }
}

# SWAPS BY SLACK
# Candidates go over in batches, the most slack first, and the threshold falls only once no cell
# above it is left. The target lies a point above the specification's floor, to leave room for the
# LVT hold buffers of a later ECO.
set rvt_floor $::env(VT_RVT_MIN)
set rvt_target [expr {$rvt_floor + 1.0}]
set total [tcl::mathop::+ {*}[dict values $start_counts]]
set target_count [expr {int(ceil($rvt_target * $total / 100.0))}]
set thresholds {250 200 160 125 100 80 60 45 35 25 20 15}
set taken {}
set reversed_total 0
set needed [expr {$target_count - [dict get [vt_counts] R]}]
foreach threshold $thresholds {
    while {$needed > 0} {
        set ranked {}
        foreach inst $pool {
            set slack [cell_slack $inst]
            if {$slack >= $threshold} {
                lappend ranked [list $inst $slack]
            }
        }
        if {![llength $ranked]} break
        set ranked [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {min($needed, $batch_limit) - 1}]]

        set batch {}
        foreach entry $ranked {
            lassign $entry inst slack
            dict set taken $inst 1
            if {[$inst swapMaster [lindex [dict get $twins $inst] 1]]} {
                dict set batch $inst $slack
            }
        }
        set pool [lmap inst $pool { expr {[dict exists $taken $inst] ? [continue] : $inst} }]
        set reversed [reverse_failures $batch]
        incr reversed_total $reversed
        set needed [expr {$target_count - [dict get [vt_counts] R]}]
        puts [format "threshold %3d ps: %5d swapped, %4d given back, RVT %.2f %%" \
            $threshold [dict size $batch] $reversed [dict get [vt_shares] R]]
    }
    if {$needed <= 0} break
}

# ELECTRICAL LIMITS
# Swaps that break a limit are taken back, since the slack that they were judged on does not see the
# nets of the test controls.
if {$electrical_guard} {
    set electrical_left [electrical_take_back $start_masters $start_violations $timing_modes]
}

# FINAL TIMING
# The parasitics are extracted again, although the swaps leave every wire as it was.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set end_slacks [scene_slacks]
set end_shares [vt_shares]
set end_counts [vt_counts]
set end_leakage [typical_leakage]
report_scenes

# REPORT
set reports $::env(BUILD)/reports
file mkdir $reports
set report [open $reports/leakage.txt w]
puts $report [format "%-28s %12s %12s" "" before after]
foreach {vt label} {R RVT L LVT SL SLVT} {
    puts $report [format "%-28s %12d %12d" "$label cells" [dict get $start_counts $vt] [dict get $end_counts $vt]]
}
foreach {vt label} {R RVT L LVT SL SLVT} {
    puts $report [format "%-28s %11.2f%% %11.2f%%" "$label share" [dict get $start_shares $vt] [dict get $end_shares $vt]]
}
puts $report [format "%-28s %12.4g %12.4g" "TT leakage, cells (W)" [dict get $start_leakage cells] [dict get $end_leakage cells]]
puts $report [format "%-28s %12.4g %12.4g" "TT leakage, SRAMs (W)" [dict get $start_leakage Macro] [dict get $end_leakage Macro]]
puts $report [format "%-28s %12.4g %12.4g" "TT leakage, block (W)" [dict get $start_leakage Total] [dict get $end_leakage Total]]
dict for {name slacks} $start_slacks {
    lassign $slacks setup hold
    lassign [dict get $end_slacks $name] end_setup end_hold
    puts $report [format "%-28s %12.1f %12.1f" "$name setup wns (ps)" $setup $end_setup]
    puts $report [format "%-28s %12.1f %12.1f" "$name hold wns (ps)" $hold $end_hold]
}
puts $report "swapped to RVT: [expr {[dict get $end_counts R] - [dict get $start_counts R]}] cells, $reversed_total given back on the way"
if {[info exists ::env(LEAKAGE_SLVT_TO_LVT)] && $::env(LEAKAGE_SLVT_TO_LVT)} {
    puts $report "moved from SLVT to LVT first: $slvt_moved cells"
}
close $report
puts [exec cat $reports/leakage.txt]

# LIMITS
# Functional timing must be met at both corners. The test modes must not fail where they passed.
set failed 0
dict for {name slacks} $end_slacks {
    lassign [dict get $start_slacks $name] start_setup start_hold
    lassign $slacks setup hold
    set mode [lindex [split $name _] 0]
    foreach side {setup hold} {
        set slack [set $side]
        set start [set start_$side]
        if {$slack < 0 && ($mode eq "func" || $slack < min($start, 0))} {
            puts [format "FAIL: %s %s wns %.1f ps, %.1f ps before the pass" $name $side $slack $start]
            set failed 1
        }
    }
}
if {$electrical_guard && [dict size $electrical_left]} {
    puts "FAIL: [dict size $electrical_left] new slew, capacitance or fanout violations, first [lindex [dict keys $electrical_left] 0]"
    set failed 1
}
if {[dict get $end_shares R] < $rvt_floor} {
    puts [format "FAIL: RVT at %.2f %% of cells, below %s %%" [dict get $end_shares R] $rvt_floor]
    set failed 1
}
check_slvt
if {$failed} {
    error "leakage: FAIL"
}

# FILL
# Fill takes the Vt of its neighbours, so it is laid again around the swapped cells. It has no
# signal pins, and the routes stay as they were.
remove_fillers
filler_placement $fill_cells
check_placement
global_connect

# CHECKPOINT
set leakage_dir $::env(BUILD)/leakage
file mkdir $leakage_dir
write_db $::env(BUILD)/leakage.odb
write_def $leakage_dir/$::env(TOP).def
set physical_only {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $leakage_dir/$::env(TOP).v
puts "leakage: PASS"
