source flow/settings.tcl
source flow/stage_checks.tcl

read_db $::env(BUILD)/leakage.odb
set ::clock_tree_built 1
source flow/scenes.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set scene func_slow
set unit u_merge.

# UNIT INPUTS
# Cells keep no module in the flat netlist, so the unit's inputs are found in the placement. The merge
# unit fills the east band, whose west edge is taken where the unit's registers begin (their 2nd
# percentile in x). A path from a register outside the unit to one inside it enters the unit at its
# first point east of that edge.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inside {}
set outside {}
foreach cell [all_registers -edge_triggered] {
    if {[string match $unit* [get_full_name $cell]]} {
        lappend inside $cell
    } else {
        lappend outside $cell
    }
}
if {![llength $inside] || ![llength $outside]} {
    error "merge inputs: no registers of $unit, or none outside it"
}
set xs [lsort -integer [lmap cell $inside { lindex [[$block findInst [get_full_name $cell]] getLocation] 0 }]]
set edge [lindex $xs [expr {[llength $xs] / 50}]]
puts [format "merge inputs: the unit's band begins at x = %.1f um" [expr {double($edge) / $dbu}]]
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
# The worst path into each of the unit's registers from outside it, and its arrival where it enters the band.
set paths [find_timing_paths -path_delay max -scenes $scene -from $outside -to $inside -group_path_count 100000 \
    -endpoint_path_count 1]
set delays {}
foreach path $paths {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_register_clock]} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [lindex [$inst getLocation] 0] < $edge} continue
        lappend delays [list [expr {[get_property $point arrival] - $latency}] [get_full_name $pin]]
        break
    }
}
if {![llength $delays]} {
    error "merge inputs: no path from outside $unit enters its band"
}
set delays [lsort -real -decreasing -index 0 $delays]
set count [llength $delays]
puts [format "merge inputs: %d paths from outside the unit, clock latency at the unit %.1f ps (%d registers sampled)" \
    $count $latency [llength $latencies]]
foreach share {0.0 0.01 0.1 0.5} {
    set entry [lindex $delays [expr {int($share * ($count - 1))}]]
    puts [format "merge inputs: %4.0f%% of paths enter later than %.1f ps, at %s" [expr {100 * $share}] {*}$entry]
}
