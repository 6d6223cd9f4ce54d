source flow/settings.tcl
source flow/stage_checks.tcl

read_db $::env(BUILD)/finish.odb
set ::clock_tree_built 1
set timing_modes [lindex $timing_modes 0]
source flow/scenes.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set limit $::env(CLOCK_SKEW_LIMIT)
set clocks {core_clk cfg_clk}

# REGISTERS
# The SRAM clock pins are listed on their own.
set registers {}
foreach clock $clocks {
    dict set registers $clock [register_clock_pins $clock]
}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [get_pins [$inst getName]/clk]
    }
}

# The registers that take a port's data or drive a port.
set register_names {}
dict for {clock pins} $registers {
    foreach pin $pins {
        dict set register_names [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set port_patterns {trk_* vtx_* s_axi_*}
set near_ports [concat \
    [get_fanout -from [get_ports -filter "direction == input" $port_patterns] -endpoints_only -flat] \
    [get_fanin -to [get_ports -filter "direction == output" $port_patterns] -startpoints_only -flat]]
set at_ports {}
foreach pin $near_ports {
    set name [get_full_name [get_cells -quiet -of_objects $pin]]
    if {[dict exists $register_names $name]} {
        dict set at_ports $name 1
    }
}

# REPORT
set report [open $::env(BUILD)/reports/clocks.txt w]
set failures {}
puts $report [format "%-9s %-12s %9s %9s %9s %9s %9s %11s  %s" clock scene registers "mean ps" "min ps" "max ps" "ports" "port skew" "worst port register"]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set means {}
    foreach clock $clocks {
        set times {}
        set worst 0.0
        set worst_pin ""
        set count 0
        foreach pin [dict get $registers $clock] {
            lappend times [clock_arrival $pin $clock $scene]
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set means $clock $mean
        foreach pin [dict get $registers $clock] time $times {
            if {![dict exists $at_ports [get_full_name [get_cells -of_objects $pin]]]} continue
            incr count
            if {abs($time - $mean) > abs($worst)} {
                set worst [expr {$time - $mean}]
                set worst_pin [get_full_name $pin]
            }
        }
        puts $report [format "%-9s %-12s %9d %9.1f %9.1f %9.1f %9d %+11.1f  %s" $clock $scene [llength $times] $mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $count $worst $worst_pin]
        if {abs($worst) > $limit} {
            lappend failures [format "%s at %s: port register %s is %+.1f ps from the mean, limit %.1f" $clock $scene $worst_pin $worst $limit]
        }
    }
    set apart [expr {[dict get $means cfg_clk] - [dict get $means core_clk]}]
    puts $report [format "%-9s %-12s insertion of cfg_clk %+.1f ps from core_clk" trees $scene $apart]
    if {abs($apart) > $limit} {
        lappend failures [format "trees at %s: cfg_clk reaches its registers %+.1f ps from core_clk, limit %.1f" $scene $apart $limit]
    }
    foreach pin $srams {
        puts $report [format "%-9s %-12s %s %+.1f ps from the core_clk mean" sram $scene [get_full_name $pin] \
            [expr {[clock_arrival $pin core_clk $scene] - [dict get $means core_clk]}]]
    }
}
close $report
puts [exec cat $::env(BUILD)/reports/clocks.txt]

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "clock report: passed"
