# Standard cells by threshold voltage, without taps, fill and decaps.
proc vt_counts {} {
    set counts {L 0 SL 0 R 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}

proc slvt_share {} {
    set counts [vt_counts]
    expr {double([dict get $counts SL]) / ([dict get $counts L] + [dict get $counts SL] + [dict get $counts R])}
}

# Repair may pick SLVT cells only while the share stays below the limit by the reserve.
proc ration_slvt {} {
    set share [slvt_share]
    if {$share > $::slvt_limit - $::slvt_reserve} {
        set_dont_use [get_lib_cells *_ASAP7_75t_SL]
        puts [format "slvt: %.2f %% of cells, barred from repair" [expr {100 * $share}]]
    } else {
        puts [format "slvt: %.2f %% of cells, open to repair" [expr {100 * $share}]]
    }
}

proc check_slvt {} {
    set share [slvt_share]
    puts [format "slvt share %.2f %%, limit %.0f %%" [expr {100 * $share}] [expr {100 * $::slvt_limit}]]
    if {$share > $::slvt_limit} {
        error "SLVT cells exceed their share"
    }
}

# Worst and total negative slack of every scene, in ps.
proc report_scenes {} {
    foreach scene [sta::scenes] {
        set values {}
        foreach side {max min} {
            lappend values [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        }
        puts [format "%-16s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" [$scene name] {*}$values]
    }
}

# CLOCK ARRIVALS
# Mean of the early and the late arrival of the rising edge at a clock pin, in ps.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock edge at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Clock pins of a clock's registers. Clock gates are no registers of the tree.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_register_arrival {clock scene} {
    set times [lmap pin [register_clock_pins $clock] { clock_arrival $pin $clock $scene }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# SLEW, CAPACITANCE AND FANOUT
# Every mode holds the test controls by case analysis, so their nets carry no transition and go
# unchecked. The check lifts that hold in each mode while it runs, and puts back the mode's own
# set_case_analysis lines after. The result is a dict of violating pins, each with the kinds of limit
# that it breaks.
# A session with scenes names its modes, and one without them has read the functional constraints alone.
proc electrical_violations {{modes {}}} {
    set violations {}
    foreach mode [expr {[llength $modes] ? $modes : {func}}] {
        set channel [open constraints/$mode.sdc]
        set holds [regexp -all -inline -line {^set_case_analysis .*$} [read $channel]]
        close $channel
        if {[llength $modes]} {
            set_mode $mode
        }
        unset_case_analysis [get_ports {scan_en test_mode}]
        foreach kind {max_slew max_capacitance max_fanout} {
            with_output_to_variable text [list report_check_types -$kind -violators]
            foreach line [split $text \n] {
                if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+(-[0-9.e]+)\s+\(VIOLATED\)} $line -> pin]} {
                    if {[dict exists $violations $pin] && $kind in [dict get $violations $pin]} continue
                    dict lappend violations $pin $kind
                } elseif {[string match *VIOLATED* $line]} {
                    error "electrical_violations: unread line '$line'"
                }
            }
        }
        foreach command $holds {
            eval $command
        }
    }
    if {[llength $modes]} {
        set_mode [lindex $modes 0]
    }
    return $violations
}

# The cells to which a violation can be laid: the pin's own cell and the driver of its net.
proc electrical_suspects {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return {}
    }
    set cells [list [get_cells -of_objects $pin]]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend cells [get_cells -of_objects $driver]
        }
    }
    lsort -unique [lmap cell $cells { [ord::get_db_block] findInst [get_full_name $cell] }]
}

# Cells of a pass that changed master are given their start master back while a violation that was
# not there at the start lies on them. The start is a dict of instance to master. What is left, and
# was not there at the start, is returned.
proc electrical_take_back {start_masters start_violations {modes {}}} {
    set taken 0
    while {1} {
        set new {}
        dict for {pin kinds} [electrical_violations $modes] {
            if {![dict exists $start_violations $pin]} {
                dict set new $pin $kinds
            }
        }
        set progress 0
        dict for {pin kinds} $new {
            foreach inst [electrical_suspects $pin] {
                if {![dict exists $start_masters $inst]} continue
                set master [dict get $start_masters $inst]
                if {[$inst getMaster] eq $master} continue
                set location [$inst getLocation]
                $inst swapMaster $master
                $inst setLocation {*}$location
                incr taken
                incr progress
            }
        }
        if {!$progress} {
            puts "electrical: $taken swaps taken back, [dict size $new] new violations left"
            return $new
        }
    }
}

# REPAIR UNDER THE GUARD
# A build with electrical_guard wraps each repair in these two calls, so that a resize by repair that
# breaks a limit is given back before legalization. The start is empty without the guard.
proc electrical_guard_start {{modes {}}} {
    if {![info exists ::electrical_guard] || !$::electrical_guard} {
        return {}
    }
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters $inst [$inst getMaster]
    }
    set violations [electrical_violations $modes]
    puts "electrical: [dict size $violations] violations before repair"
    list $masters $violations $modes
}

proc electrical_guard_end {start} {
    if {![llength $start]} {
        return
    }
    lassign $start masters violations modes
    set left [electrical_take_back $masters $violations $modes]
    foreach pin [lrange [dict keys $left] 0 19] {
        puts "electrical: left after repair $pin [dict get $left $pin]"
    }
}
