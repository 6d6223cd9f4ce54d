source flow/settings.tcl

set top $::env(TOP)
set handoff $::env(BUILD)/handoff
set work $::env(BUILD)/handoff_work

switch $::env(HANDOFF_STEP) {
    views {
        read_db $::env(BUILD)/leakage.odb
        set ::clock_tree_built 1
        source flow/scenes.tcl

        # ABSTRACT
        # Every layer that the block uses is closed over its whole area, since the top routes only on M8 and M9.
        write_abstract_lef -bloat_occupied_layers $handoff/$top.lef

        # CONSTRAINTS BY MODE
        # The constraints are written as the session resolved them, with the reference registers of
        # the port delays. The driving cell loses its library, which names whichever corner was read
        # first.
        foreach mode $timing_modes {
            write_sdc -mode $mode $work/$mode.sdc
            set source [open $work/$mode.sdc]
            set lines [split [read $source] \n]
            close $source
            set output [open $handoff/${top}_$mode.sdc w]
            foreach line $lines {
                puts $output [regsub {^(set_driving_cell) -library \S+} $line {\1}]
            }
            close $output
        }

        # The timing views come from the functional and shift files without driving cells, because the
        # model would count the driver into every arc.
        foreach mode {func shift} {
            set output [open $work/view_$mode.sdc w]
            foreach line [split [exec cat $handoff/${top}_$mode.sdc] \n] {
                if {![string match set_driving_cell* $line]} {
                    puts $output $line
                }
            }
            close $output
        }
    }

    model {
        # TIMING VIEW OF ONE MODE AND CORNER
        # One corner is loaded a session, or the fast view takes the slow clock-to-output times.
        set mode $::env(HANDOFF_MODE)
        set corner $::env(HANDOFF_CORNER)
        read_db $::env(BUILD)/leakage.odb
        foreach file $::env(LIBERTY) {
            read_liberty [string map [list _SS_ _[string toupper $corner]_] $file]
        }
        read_sdc $work/view_$mode.sdc

        # The platform's rules hold one process corner, so the wires of every corner are the same.
        # The shift view reads the file that the functional session of its corner wrote.
        set spef [expr {$corner eq "tt" ? "$work" : "$handoff"}]/${top}_$corner.spef
        if {$mode eq "func"} {
            extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
            write_spef $spef
        }
        read_spef $spef
        report_checks -path_delay min_max -digits 1
        set library [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
        write_timing_model -library_name $library -cell_name $top $work/$library.lib

        # MODE AND CORNER IN THE VIEW
        # The held ports are read from the constraints, and the periods from the session.
        set settings {}
        foreach {line value port} [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} \
                [exec cat $work/view_$mode.sdc]] {
            lappend settings "$port $value"
        }
        foreach clock {core_clk cfg_clk} {
            lappend settings [format "%s %g ps" $clock [get_property [get_clocks $clock] period]]
        }
        set comment "$top, $mode mode only ([join $settings {, }]), [string toupper $corner] corner"
        puts "view: $library.lib, $comment"
        set source [open $work/$library.lib]
        set text [read $source]
        close $source
        if {[regsub {comment : "[^"]*";} $text "comment : \"$comment\";" text] != 1} {
            error "handoff: no comment line in the $library view"
        }
        set output [open $handoff/$library.lib w]
        puts -nonewline $output $text
        close $output
    }

    lef_check {
        # ABSTRACT READ BACK
        read_lef $lef_dir/asap7_tech_1x_201209.lef
        read_lef $handoff/$top.lef
        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL" || ![$master isBlock]} {
            error "handoff: the abstract has no block $top"
        }
        set ports [regexp -inline -line {^PINS (\d+) ;} [exec cat $::env(BUILD)/leakage/$top.def]]
        set pins [llength [$master getMTerms]]
        puts [format "lef: $top %.3f x %.3f um, %d pins, %d ports in the DEF" \
            [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $pins [lindex $ports 1]]
        if {$pins != [lindex $ports 1]} {
            error "handoff: the abstract has $pins pins for [lindex $ports 1] ports"
        }
    }

    liberty_check {
        # TIMING VIEWS READ BACK
        # A shift view must time every chain at its ports, or the chip cannot time its scan paths.
        # Chain 7 holds the cfg_clk registers and the others the core_clk registers.
        if {[llength $::env(HANDOFF_VIEWS)] == 0} {
            error "handoff: no timing views to read"
        }
        set failures 0
        foreach file $::env(HANDOFF_VIEWS) {
            set known [get_libs -quiet *]
            read_liberty $file
            foreach library [get_libs *] {
                if {$library ni $known} {
                    set library [get_name $library]
                    break
                }
            }
            set cell [get_lib_cells $library/$top]
            set pins [llength [get_lib_pins $library/$top/*]]

            # The tree's own arcs have no related pin.
            set arcs {}
            foreach arc_set [$cell timing_arc_sets] {
                set from [$arc_set from]
                if {$from ne "NULL"} {
                    lappend arcs [list [$from name] [[$arc_set to] name] [$arc_set role]]
                }
            }
            set count [llength [$cell timing_arc_sets]]
            puts "liberty: $library $pins pins, $count arc sets"
            if {$count == 0} {
                puts "FAIL $library: no timing arcs"
                incr failures
            }
            if {![string match ${top}_shift_* $library]} continue

            set chains 0
            for {set chain 0} {$chain < $chain_count} {incr chain} {
                set clock [expr {$chain == $chain_count - 1 ? "cfg_clk" : "core_clk"}]
                set missing {}
                foreach {pin role name} [list scan_in\[$chain\] setup setup scan_in\[$chain\] hold hold \
                        scan_out\[$chain\] {Reg Clk to Q} {clock to output}] {
                    if {[list $clock $pin $role] ni $arcs} {
                        lappend missing "$name at $pin"
                    }
                }
                if {[llength $missing]} {
                    puts "FAIL $library: chain $chain has no $clock arc for [join $missing {, }]"
                    incr failures
                } else {
                    incr chains
                }
            }
            puts "liberty: $library, $chains of $chain_count chains with setup, hold and clock to output arcs at their ports"
        }
        if {$failures} {
            error "handoff: $failures failures in the timing views"
        }
    }

    spef_check {
        # PARASITICS ON EVERY NET
        set corner $::env(HANDOFF_CORNER)
        foreach file $::env(LIBERTY) {
            read_liberty [string map [list _SS_ _[string toupper $corner]_] $file]
        }
        read_verilog $handoff/$top.v
        link_design $top
        read_spef $handoff/${top}_$corner.spef

        # A driver whose net has no load gets no wire from the router, and so no parasitics, and neither
        # does an output left open (the spare cells' outputs).
        with_output_to_variable report {report_parasitic_annotation -report_unannotated}
        set unloaded 0
        set open 0
        set missing {}
        foreach line [split $report \n] {
            if {![string match " *" $line]} continue
            set pin [sta::find_pin [string trim $line]]
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL} && [get_property $pin direction] eq "output"} {
                incr open
            } elseif {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] == 1 && [get_ports -quiet -of_objects $net] eq ""} {
                incr unloaded
            } else {
                lappend missing [string trim $line]
            }
        }
        puts "spef: ${top}_$corner.spef, [llength [get_nets *]] nets, $unloaded drivers without a load,\
            $open open outputs and [llength $missing] others without parasitics"
        if {[llength $missing]} {
            puts [join [lrange $missing 0 19] \n]
            error "handoff: ${top}_$corner.spef leaves nets without parasitics"
        }

        # CONSTRAINTS READ BACK
        # The functional file times the delivered netlist and parasitics, for comparison with the
        # layout tool's own figures. The test modes are read on top of it only to find errors.
        read_sdc $handoff/${top}_func.sdc
        puts [format "sta: func at %s, setup wns %.1f ps, hold wns %.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        foreach mode {shift capture} {
            read_sdc $handoff/${top}_$mode.sdc
        }
    }

    default {
        error "handoff: no step $::env(HANDOFF_STEP)"
    }
}
