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
