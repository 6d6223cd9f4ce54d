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
