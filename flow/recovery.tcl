source flow/settings.tcl
source flow/stage_checks.tcl

# The start is the final database of the release that the pass recovers, after its leakage pass.
read_db $::env(START_DATABASE)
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
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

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

# Leakage in watts at the typical corner, by group of report_power, and of the standard cells together.
proc typical_leakage {} {
    with_output_to_variable text [list report_power -scene typical -digits 4]
    set leakage {}
    foreach {line group value} [regexp -all -inline -line {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+(\S+)} $text] {
        dict set leakage $group $value
    }
    if {[dict size $leakage] != 5} {
        error "typical_leakage: report_power gave [dict size $leakage] of its five groups"
    }
    dict set leakage cells [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational] + [dict get $leakage Clock]}]
    return $leakage
}

# Area in um^2 of the standard cells without fill and taps.
proc cell_area {} {
    set dbu [[$::db getTech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc hold_buffers {} {
    set buffers {}
    foreach inst [$::block getInsts] {
        if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    return $buffers
}

proc figures {} {
    set counts [vt_counts]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    dict create slacks [scene_slacks] counts $counts cells $total area [cell_area] \
        leakage [dict get [typical_leakage] cells] hold_buffers [llength [hold_buffers]]
}

set start [figures]
report_scenes

# START
# Fill goes, and is laid again by the finish stage. Every other cell is recorded with its master and
# place, and every net with its pins, so that the report and the router see only what changed.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_nets [$net getName] [net_pins $net]
}

# A build may hold the pass to the slew, capacitance and fanout limits (electrical_guard).
set electrical_guard [expr {[info exists electrical_guard] && $electrical_guard}]
if {$electrical_guard} {
    set start_violations [electrical_violations $timing_modes]
    puts "electrical: [dict size $start_violations] violations at the start"
    set start_masters {}
    foreach inst [$block getInsts] {
        dict set start_masters $inst [$inst getMaster]
    }
}

# NETS AND LOADS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_hold_buffer {inst} {
    expr {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

proc buffer_output {inst} {
    [$inst findITerm Y] getNet
}

# A mirrored cell keeps its origin on its other edge, so a new width would shift it. The lower left
# corner is put back after every change of master.
proc change_master {inst master} {
    set location [$inst getLocation]
    set done [$inst swapMaster $master]
    $inst setLocation {*}$location
    return $done
}

# PORT PATHS AND RESETS
# A build that keeps release 1.1's port arcs (keep_port_arcs, the default) leaves the cells on the
# port paths as they are and restores the reset nets of release 1.0. Another build swaps those cells too.
set keep_port_arcs [expr {![info exists keep_port_arcs] || $keep_port_arcs}]
set port_cells {}
set reset_inverter ""
set new_cells {}
set reset_line "reset inverter: left to the swaps"
set reset_load_lines {}
if {$keep_port_arcs} {
    # PORT PATHS
    # The cells on the paths of the data and reset ports keep their Vt and size, so that the hand-off view's
    # port arcs stay where release 1.1 left them, or come back toward release 1.0's where the resets reach
    # the ports.
    set port_cells {}
    set data_outputs [lmap port [all_outputs] { expr {[string match scan_* [get_full_name $port]] ? [continue] : $port} }]
    set data_inputs [lmap port [all_inputs -no_clocks] {
        expr {[regexp {^(scan_|test_mode)} [get_full_name $port]] ? [continue] : $port}
    }]
    foreach cell [concat [get_fanin -to $data_outputs -only_cells] [get_fanout -from $data_inputs -only_cells]] {
        dict set port_cells [get_full_name $cell] 1
    }
    puts "port paths: [dict size $port_cells] cells keep their Vt"

    # CONFIGURATION RESET
    # The registered configuration reset reaches most of its loads through one inverter, which the vertex
    # limit's registers joined. It gets the smallest size of its Vt whose output slew at the slow corner is
    # no worse than the target. This comes first, because the faster edge takes hold slack from the paths
    # of all its loads, on which the later steps decide.
    set reset_slew_target 100
    proc source_register {port} {
        set net [[$::block findBTerm $port] getNet]
        for {set depth 0} {$depth < 20} {incr depth} {
            set next ""
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    return $inst
                }
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    set next [buffer_output $inst]
                }
            }
            if {$next eq ""} {
                break
            }
            set net $next
        }
        error "recovery: no register behind $port through buffers and inverters"
    }

    set reset_register [source_register cfg_rst_n]
    set reset_inverter ""
    set most 0
    foreach iterm [loads_of [[$reset_register findITerm QN] getNet]] {
        set inst [$iterm getInst]
        if {![string match INV* [[$inst getMaster] getName]]} continue
        set count [llength [loads_of [[$inst findITerm Y] getNet]]]
        if {$count > $most} {
            set reset_inverter $inst
            set most $count
        }
    }
    if {$reset_inverter eq ""} {
        error "recovery: no inverter on the output of [$reset_register getName]"
    }
    set reset_master [[$reset_inverter getMaster] getName]
    regexp {^INVx[0-9]+(_ASAP7_75t_\w+)$} $reset_master -> reset_vt
    set reset_pin [get_pins [$reset_inverter getName]/Y]
    # The worst slew over the scenes is the slow corner's.
    proc slow_slew {pin} {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "slow_slew: no slew at [get_full_name $pin]"
        }
        return $slew
    }
    set reset_slew_before [slow_slew $reset_pin]
    foreach size {2 3 4 5} {
        set master [$db findMaster INVx${size}${reset_vt}]
        if {$master eq "NULL"} continue
        change_master $reset_inverter $master
        if {[slow_slew $reset_pin] <= $reset_slew_target} break
    }
    set reset_slew_after [slow_slew $reset_pin]
    set reset_line [format "%s: %s with %d loads to %s, slew at SS %.1f -> %.1f ps" [$reset_inverter getName] \
        $reset_master $most [[$reset_inverter getMaster] getName] $reset_slew_before $reset_slew_after]
    puts $reset_line

    # RESET LOADS
    # The vertex limit's patch also joined loads of its own to both registers' outputs, whose nets lead to
    # the ready, valid and response ports. Every load there but the buffers, the inverters and the cells of
    # the port paths goes behind one buffer beside the register, so that those nets carry what they carried
    # in release 1.0.
    set reset_buffer_master BUFx2_ASAP7_75t_R
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set new_cells {}
    set reset_load_lines {}
    foreach port {core_rst_n cfg_rst_n} {
        set register [source_register $port]
        set net [[$register findITerm QN] getNet]
        set pins {}
        set moved_iterms {}
        set load_count [llength [loads_of $net]]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [dict exists $port_cells [string map {\\ {}} [$inst getName]]]} continue
            lappend pins [sta::find_pin [$iterm getName]]
            lappend moved_iterms $iterm
        }
        if {![llength $pins]} continue
        lassign [$register getLocation] x y
        insert_buffer -buffer_cell $reset_buffer_master -net [sta::find_net [$net getName]] -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${port}_load_buffer -net_name ${port}_loads
        # The command numbers the name that it is given.
        set buffer [[driver_of [[lindex $moved_iterms 0] getNet]] getInst]
        lappend new_cells [$buffer getName]
        lappend reset_load_lines [format "%s: %d of %d loads of %s behind %s" $port [llength $pins] \
            $load_count [string map {\\ {}} [$register getName]] [$buffer getName]]
    }
    foreach line $reset_load_lines {
        puts $line
    }
}

# FLOORS
# Setup may fall to the reserve and hold to the flow's hold margin, or to where a scene already stood
# if that was lower.
set setup_reserve 10
set floors {}
dict for {name slacks} [dict get $start slacks] {
    lassign $slacks setup hold
    dict set floors $name max [expr {min($setup, $setup_reserve)}]
    dict set floors $name min [expr {min($hold, $hold_margin)}]
}

# THRESHOLD SWAPS
# Cells go to a slower threshold voltage of the same footprint, in batches by slack, the most slack
# first. Clock buffers and clock gates keep theirs, because a slower branch moves skew and hold at
# every register below it, and hold buffers are judged on their own further down.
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

# The next smaller drive of a cell's family and Vt that is no wider, or NULL. Some smaller drives are
# wider (XOR2x1 against XOR2x2) and would push their neighbours. The fractional sizes that the flow keeps
# out of repair stay out here too, and so do the f variants (BUFx12f), whose layout differs.
set sizes {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match *xp* [$master getName]] || [string match *x1p* [$master getName]]} continue
        if {![regexp {^(\w+?)x(p?[0-9]+(?:p[0-9]+)?)_ASAP7_75t_(L|SL|R)$} [$master getName] -> family size vt]} continue
        dict lappend sizes $family,$vt [list [string map {p .} [regsub {^p} $size 0p]] $master]
    }
}

proc smaller_master {master} {
    if {![regexp {^(\w+?)x(p?[0-9]+(?:p[0-9]+)?)_ASAP7_75t_(L|SL|R)$} [$master getName] -> family size vt]} {
        return NULL
    }
    if {![dict exists $::sizes $family,$vt]} {
        return NULL
    }
    set value [string map {p .} [regsub {^p} $size 0p]]
    set best NULL
    set best_value 0
    foreach entry [dict get $::sizes $family,$vt] {
        lassign $entry other candidate
        if {$other < $value && $other > $best_value && [$candidate getHeight] == [$master getHeight] &&
                [$candidate getWidth] <= [$master getWidth]} {
            set best $candidate
            set best_value $other
        }
    }
    return $best
}

proc swap_pool {from to kind} {
    set pool {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$inst isDoNotTouch]} continue
        if {[string match hold* [$inst getName]] || [dict exists $::port_cells [string map {\\ {}} [$inst getName]]]} continue
        if {[$master isSequential] != ($kind eq "registers")} continue
        if {1 in [lmap pin [sta_pins $inst] { expr {[$pin is_driver] && [sta::is_clock $pin]} }]} continue
        if {$from eq "down"} {
            if {$inst eq $::reset_inverter} continue
            set twin [smaller_master $master]
            if {$twin eq "NULL"} continue
        } else {
            if {![regexp "^(.*)_ASAP7_75t_${from}\$" [$master getName] -> base]} continue
            set twin [$::db findMaster ${base}_ASAP7_75t_${to}]
            if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
        }
        if {[get_lib_cells -quiet */[$twin getName]] eq ""} {
            error "recovery: no Liberty for [$twin getName]"
        }
        lappend pool [list $inst $twin 0]
    }
    return $pool
}

# PORT GATES
# A build may size up the gate ahead of an output's port buffer (port_gate_upsize), where that gate
# drives the long wire to the buffer at the die's edge. Each larger drive of its family and Vt is tried,
# and the one that gives the port the most setup slack over the scenes stays.
set port_gate_lines {}
if {[info exists port_gate_upsize]} {
    proc port_slack {port} {
        set paths [find_timing_paths -to [get_ports $port] -path_delay max]
        if {![llength $paths]} {
            error "recovery: no timed path to $port"
        }
        get_property [lindex $paths 0] slack
    }
    foreach port $port_gate_upsize {
        set buffer [[driver_of [[$block findBTerm $port] getNet]] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            error "recovery: $port is driven by [$buffer getName], not by a port buffer"
        }
        set gate [[driver_of [[$buffer findITerm A] getNet]] getInst]
        set start_master [$gate getMaster]
        if {![regexp {^(\w+?)x(p?[0-9]+(?:p[0-9]+)?)_ASAP7_75t_(L|SL|R)$} [$start_master getName] -> family size vt]} {
            error "recovery: no drive in the name of [$start_master getName]"
        }
        set start_slack [port_slack $port]
        set best $start_master
        set best_slack $start_slack
        foreach entry [lsort -real -index 0 [dict get $sizes $family,$vt]] {
            lassign $entry value master
            if {$value <= [string map {p .} [regsub {^p} $size 0p]] || [$master getHeight] != [$start_master getHeight]} continue
            change_master $gate $master
            set slack [port_slack $port]
            if {$slack > $best_slack} {
                set best $master
                set best_slack $slack
            }
        }
        change_master $gate $best
        lappend port_gate_lines [format "port gate: %s ahead of %s, %s to %s, slack at %s %.1f -> %.1f ps" \
            [$gate getName] $port [$start_master getName] [$best getName] $port $start_slack $best_slack]
    }
    foreach line $port_gate_lines {
        puts $line
    }
}

# Worst setup slack in ps of the paths through a cell, over every scene.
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

# A failing path gives back half of the swapped cells on it, those with the least slack first. Where
# none lies on the path, the swapped cells on its nets go instead, registers first for hold, since a
# slower data cell only helps hold. A failure that no swapped cell touches takes the whole batch back.
# A floor that a scene stood at to begin with is read with a tolerance of 0.1 ps, so that the rounding of
# an update elsewhere does not count as a failure.
proc failing_ends {} {
    set ends {}
    foreach scene $::judged_scenes {
        foreach side {max min} {
            set floor [expr {[dict get $::floors [$scene name] $side] - 0.1}]
            if {[scene_slack $scene $side] >= $floor} continue
            foreach end [find_timing_paths -path_delay $side -scenes [$scene name] -slack_max $floor \
                -group_path_count 1000 -endpoint_path_count 1] {
                lappend ends [list $side $end [$scene name]]
            }
        }
    }
    return $ends
}

proc by_slack {batch insts} {
    set ranked [lmap inst $insts { list $inst [lindex [dict get $batch $inst] 1] }]
    lmap entry [lsort -real -index 1 $ranked] { lindex $entry 0 }
}

# The layout database escapes the brackets in instance names, and the timer does not.
proc db_inst {cell} {
    $::block findInst [get_full_name $cell]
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

proc reverse_failures {batch} {
    set reversed 0
    while {[llength [set ends [failing_ends]]]} {
        set progress 0
        foreach entry $ends {
            lassign $entry side end
            set insts [swapped_near $side $end $batch]
            foreach inst [lrange $insts 0 [expr {([llength $insts] + 1) / 2 - 1}]] {
                if {![dict exists $batch $inst]} continue
                change_master $inst [lindex [dict get $batch $inst] 0]
                dict unset batch $inst
                incr reversed
                incr progress
            }
        }
        if {$progress == 0} {
            dict for {inst entry} $batch {
                change_master $inst [lindex $entry 0]
                incr reversed
            }
            set batch {}
            # A path that still fails with the whole batch taken back sat on the floor before it, and
            # the batch moved it by a rounding step through a cell that is not on it. The floor then
            # takes that path's slack, which may lower it by 0.5 ps at most.
            foreach entry [failing_ends] {
                lassign $entry side end scene
                set slack [get_property $end slack]
                set floor [dict get $::floors $scene $side]
                if {$slack < $floor - 0.5} {
                    error [format "recovery: %s at %s fails with %.2f ps with every swap of the batch taken back" \
                        $side [get_full_name [get_property $end endpoint]] $slack]
                }
                dict set ::floors $scene $side [expr {min($floor, $slack + 0.1)}]
                puts [format "floor of %s %s now %.2f ps, for %s" $scene $side [expr {min($floor, $slack + 0.1)}] \
                    [get_full_name [get_property $end endpoint]]]
            }
            break
        }
    }
    return [list $batch $reversed]
}

# Each pass takes the cells of one threshold voltage to the next slower one. SLVT registers go first,
# because an SLVT flop draws about 0.4 uW more than an LVT one on its clock pin alone, then the SLVT
# logic, which leaks about ten times as much as LVT, then LVT logic and registers, and last a smaller
# drive of the same family for the slack that is left, which needs new wires. A cell given back
# is tried again at the next lower threshold, at most twice, since the cells that kept their swap may
# have taken the slack that it lacked, or left it.
set thresholds {200 100 60 45 35 25 20 15}
set batch_limit 2000
set retries 2
set swap_summary {}
foreach {from to kind} {SL L registers SL L logic L R logic L R registers down smaller logic down smaller registers} {
    set pool [swap_pool $from $to $kind]
    set candidates [llength $pool]
    set swapped 0
    set reversed_total 0
    set held {}
    foreach threshold $thresholds {
        lappend pool {*}$held
        set held {}
        while {1} {
            set ranked {}
            set rest {}
            foreach entry $pool {
                set slack [cell_slack [lindex $entry 0]]
                if {$slack >= $threshold} {
                    lappend ranked [list {*}$entry $slack]
                } else {
                    lappend rest $entry
                }
            }
            if {![llength $ranked]} break
            set ranked [lsort -real -decreasing -index 3 $ranked]
            foreach entry [lrange $ranked $batch_limit end] {
                lappend rest [lrange $entry 0 2]
            }
            set pool $rest
            set batch {}
            set tries {}
            foreach entry [lrange $ranked 0 [expr {$batch_limit - 1}]] {
                lassign $entry inst twin tried slack
                set master [$inst getMaster]
                if {[change_master $inst $twin]} {
                    dict set batch $inst [list $master $slack]
                    dict set tries $inst [list $twin $tried]
                }
            }
            lassign [reverse_failures $batch] kept reversed
            dict for {inst entry} $tries {
                lassign $entry twin tried
                if {![dict exists $kept $inst] && $tried < $retries} {
                    lappend held [list $inst $twin [expr {$tried + 1}]]
                }
            }
            incr swapped [dict size $kept]
            incr reversed_total $reversed
            puts [format "%s to %s, %s, threshold %3d ps: %5d swapped, %4d given back" \
                $from $to $kind $threshold [dict size $kept] $reversed]
        }
    }
    lappend swap_summary [format "%-4s to %-4s %-10s %6d candidates, %6d swapped, %5d given back on the way" \
        $from $to $kind $candidates $swapped $reversed_total]
}
report_scenes

# HOLD BUFFERS
# A run of hold buffers in series is one chain. Each buffer's part of the path's delay, and the hold
# slack of the worst path through the chain, are read in every scene from that path. A buffer goes
# while the slack left on the chain's paths stays above the margin by the guard in every scene.
# The delay counted for a buffer runs from its input to the input of its load, so the wire that its
# removal leaves behind is counted as gained too.
set hold_guard 2
set buffers [hold_buffers]
set heads {}
foreach inst $buffers {
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![is_hold_buffer [$driver getInst]]} {
        lappend heads $inst
    }
}

# Buffers of a chain in order from its head, branches after the main run.
proc chain_members {head} {
    set members {}
    set pending [list $head]
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend members $inst
        foreach iterm [loads_of [buffer_output $inst]] {
            if {[is_hold_buffer [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            }
        }
    }
    return $members
}

# Slack in ps of the worst hold path through a pin in one scene, and the delay that each hold buffer
# on it adds, from its input to the next input pin.
proc path_through {pin scene} {
    set path [lindex [find_timing_paths -path_delay min -scenes [list $scene] -through $pin \
        -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        return {}
    }
    set delays {}
    set points [get_property $path points]
    for {set index 0} {$index < [llength $points] - 2} {incr index} {
        set point [lindex $points $index]
        set pin_name [get_full_name [get_property $point pin]]
        if {![regexp {^(hold[0-9]+)/A$} $pin_name -> name]} continue
        set next [lindex $points [expr {$index + 2}]]
        dict set delays $name [expr {[get_property $next arrival] - [get_property $point arrival]}]
    }
    list [get_property $path slack] $delays
}

set scene_names [lmap scene $judged_scenes { $scene name }]
# Two kinds of chain stay whole. Where a chain's path runs through another chain, the two would each
# spend the same slack. An SRAM input's hold rests on the macro's typical-only model with its derate,
# whose error is larger than the guard.
proc feeds_macro {members} {
    foreach inst $members {
        foreach iterm [loads_of [buffer_output $inst]] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

# A member that drives a dont-touch cell (a spare flop's scan input) stays, since that cell's pin may
# not be connected again.
proc drives_dont_touch {inst} {
    foreach iterm [loads_of [buffer_output $inst]] {
        if {[[$iterm getInst] isDoNotTouch]} {
            return 1
        }
    }
    return 0
}

set removed_buffers {}
set unread_chains 0
set coupled_chains 0
set macro_chains 0
foreach head $heads {
    set members [chain_members $head]
    if {[feeds_macro $members]} {
        incr macro_chains
        continue
    }
    set names [lmap inst $members { $inst getName }]
    # Per scene: the slack of the worst path through each member and each member's delay.
    set through {}
    set delay {}
    set coupled 0
    foreach inst $members {
        set name [$inst getName]
        foreach scene $scene_names {
            if {[dict exists $delay $name $scene]} continue
            set result [path_through [get_pins $name/A] $scene]
            if {![llength $result]} continue
            lassign $result slack delays
            dict for {member value} $delays {
                if {$member ni $names} {
                    set coupled 1
                }
                dict set delay $member $scene $value
                if {![dict exists $through $member $scene] || $slack < [dict get $through $member $scene]} {
                    dict set through $member $scene $slack
                }
            }
        }
    }
    if {$coupled} {
        incr coupled_chains
        continue
    }
    # Members without a timed path in every scene stay, since nothing shows what they hold.
    set spent {}
    foreach scene $scene_names {
        dict set spent $scene 0.0
    }
    foreach inst $members {
        set name [$inst getName]
        set known 1
        foreach scene $scene_names {
            if {![dict exists $delay $name $scene] || ![dict exists $through $name $scene]} {
                set known 0
            }
        }
        if {!$known} {
            incr unread_chains
            continue
        }
        if {[llength [[buffer_output $inst] getBTerms]]} continue
        if {[drives_dont_touch $inst]} continue
        set fits 1
        foreach scene $scene_names {
            set left [expr {[dict get $through $name $scene] - [dict get $spent $scene] - [dict get $delay $name $scene]}]
            if {$left < [dict get $floors $scene min] + $hold_guard} {
                set fits 0
                break
            }
        }
        if {!$fits} continue
        foreach scene $scene_names {
            dict set spent $scene [expr {[dict get $spent $scene] + [dict get $delay $name $scene]}]
        }
        lappend removed_buffers $inst
    }
}
set hold_line [format "hold buffers removed: %d of %d in %d chains; kept whole: %d chains into SRAMs, %d coupled to another chain, %d not timed" \
    [llength $removed_buffers] [llength $buffers] [llength $heads] $macro_chains $coupled_chains $unread_chains]
puts $hold_line

# The loads of each removed buffer move to its input net, and its output net goes with it.
set removed_names {}
foreach inst $removed_buffers {
    set input [[$inst findITerm A] getNet]
    set output [buffer_output $inst]
    foreach iterm [loads_of $output] {
        $iterm disconnect
        $iterm connect $input
    }
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
    set wire [$output getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    odb::dbNet_destroy $output
}

# ELECTRICAL LIMITS
# Swaps and downsizing that break a limit are taken back before legalization, so that a cell given its
# wider master back is legalized with the rest.
if {$electrical_guard} {
    set electrical_left [electrical_take_back $start_masters $start_violations $timing_modes]
    if {[dict size $electrical_left]} {
        error "recovery: [dict size $electrical_left] new slew, capacitance or fanout violations, first [lindex [dict keys $electrical_left] 0]"
    }
}

# LEGALIZATION
# Every cell that kept its master is locked, so that only the resized ones can move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[[$inst getMaster] getName] eq [lindex [dict get $start_cells $name] 0] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set moved {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        if {$name ni $new_cells} {
            error "recovery: $name is new"
        }
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}

# INCREMENTAL ROUTING
# Nets whose pins changed, and the nets of cells that changed footprint or place, lose their wires
# and are routed again. A threshold swap keeps the footprint and needs no new wires.
global_route -start_incremental
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set reshaped {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend reshaped $inst
        continue
    }
    set start_master [$db findMaster [lindex [dict get $start_cells [$inst getName]] 0]]
    if {[$start_master getWidth] != [[$inst getMaster] getWidth] ||
            [regsub {_ASAP7_75t_\w+$} [$start_master getName] {}] ne [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]} {
        lappend reshaped $inst
    }
}
puts "cells with a new footprint: [llength $reshaped]"
foreach inst [concat $reshaped [lmap name $moved { $block findInst $name }]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

# DETAILED ROUTING
# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched, next to
# a changed cell. The nets on the cells that it names lose their wires too, and the router runs once more.
lassign [split $signal_layers -] bottom_layer top_layer
set route_command [list detailed_route -output_drc $reports/recovery_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
if {[catch $route_command message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set freed 0
    foreach word [regexp -all -inline {[^\s/()]+} $message] {
        set inst [$block findInst $word]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            dict set touched [$net getName] $net
            incr freed
        }
    }
    if {!$freed} {
        error "DRT-1231 names no cell whose nets could be routed again: $message"
    }
    puts "DRT-1231: $freed more nets routed again"
    eval $route_command
}
if {[file size $reports/recovery_drc.rpt] > 0} {
    error "detailed routing left violations, see $reports/recovery_drc.rpt"
}
puts "antenna violations: [check_antennas -report_file $reports/recovery_antennas.rpt]"
global_connect
check_slvt

# FIGURES AFTER THE PASS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set end [figures]
report_scenes
report_checks -scenes [lmap mode $timing_modes { string cat $mode _fast }] -path_delay min -sort_by_slack \
    -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/recovery_after.hold_fast.txt
report_checks -scenes [lmap mode $timing_modes { string cat $mode _slow }] -path_delay max -sort_by_slack \
    -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/recovery_after.setup_slow.txt

# REPORT
set report [open $reports/recovery.txt w]
puts $report [format "%-30s %12s %12s" "" before after]
foreach {vt label} {R RVT L LVT SL SLVT} {
    puts $report [format "%-30s %12d %12d" "$label cells" [dict get $start counts $vt] [dict get $end counts $vt]]
}
foreach {vt label} {R RVT L LVT SL SLVT} {
    puts $report [format "%-30s %11.2f%% %11.2f%%" "$label share" \
        [expr {100.0 * [dict get $start counts $vt] / [dict get $start cells]}] \
        [expr {100.0 * [dict get $end counts $vt] / [dict get $end cells]}]]
}
puts $report [format "%-30s %12d %12d" "standard cells" [dict get $start cells] [dict get $end cells]]
puts $report [format "%-30s %12d %12d" "hold buffers" [dict get $start hold_buffers] [dict get $end hold_buffers]]
puts $report [format "%-30s %12.1f %12.1f" "cell area (um^2)" [dict get $start area] [dict get $end area]]
puts $report [format "%-30s %12.1f %12.1f" "TT leakage, cells (uW)" [expr {1e6 * [dict get $start leakage]}] \
    [expr {1e6 * [dict get $end leakage]}]]
dict for {name slacks} [dict get $start slacks] {
    lassign $slacks setup hold
    lassign [dict get $end slacks $name] end_setup end_hold
    puts $report [format "%-30s %12.1f %12.1f" "$name setup wns (ps)" $setup $end_setup]
    puts $report [format "%-30s %12.1f %12.1f" "$name hold wns (ps)" $hold $end_hold]
}
foreach line $swap_summary {
    puts $report $line
}
puts $report $hold_line
puts $report $reset_line
foreach line [concat $reset_load_lines $port_gate_lines] {
    puts $report $line
}
puts $report "cells resized: $resized, moved: [llength $moved], nets routed again: [dict size $touched]"
close $report
puts [exec cat $reports/recovery.txt]

# The names that the frozen comparison lists as exceptions.
set cell_list [open $reports/recovery_cells.txt w]
foreach name $removed_names {
    puts $cell_list "removed $name"
}
foreach name $moved {
    puts $cell_list "moved $name"
}
close $cell_list

write_db $::env(BUILD)/recovery.odb
write_def $::env(BUILD)/recovery.def
