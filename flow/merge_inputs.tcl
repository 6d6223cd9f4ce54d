source flow/settings.tcl
source flow/stage_checks.tcl

read_db $::env(BUILD)/leakage.odb
set ::clock_tree_built 1
source flow/scenes.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set scene func_slow
set unit u_merge.

# UNIT INPUTS
# Every load pin in the merge unit whose net is driven from outside it.
set block [ord::get_db_block]
set inputs {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        } elseif {[string match $unit* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [string match $unit* $driver] || ![llength $loads]} continue
    foreach iterm $loads {
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq "" || [sta::is_clock $pin]} continue
        lappend inputs $pin
    }
}
if {![llength $inputs]} {
    error "merge inputs: no pin of $unit is driven from outside it"
}

# CLOCK AT THE UNIT
# The unit is synthesized with an ideal clock, so an input's delay there is its arrival less the tree's
# latency at the unit's own registers. The registers are sampled every tenth.
set latencies {}
set index 0
foreach pin [register_clock_pins core_clk] {
    if {![string match $unit* [get_full_name $pin]]} continue
    if {[incr index] % 10 == 0} {
        lappend latencies [clock_arrival $pin core_clk $scene]
    }
}
if {![llength $latencies]} {
    error "merge inputs: no register of $unit on core_clk"
}
set latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

# ARRIVALS AT SS
set delays {}
foreach pin $inputs {
    set arrival [get_property $pin arrival_max]
    if {![string is double -strict $arrival]} continue
    lappend delays [list [expr {$arrival - $latency}] [get_full_name $pin]]
}
if {![llength $delays]} {
    error "merge inputs: no input of $unit has an arrival"
}
set delays [lsort -real -decreasing -index 0 $delays]
set count [llength $delays]
puts [format "merge inputs: %d pins, clock latency at the unit %.1f ps (%d registers sampled)" $count $latency [llength $latencies]]
foreach share {0.0 0.01 0.1 0.5} {
    set entry [lindex $delays [expr {int($share * ($count - 1))}]]
    puts [format "merge inputs: %4.0f%% of pins later than %.1f ps, at %s" [expr {100 * $share}] {*}$entry]
}
