source flow/settings.tcl
source flow/stage_checks.tcl

read_db $::env(BUILD)/place_repair.odb
source flow/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every port that switches meets a buffer of its own and no logic.
buffer_ports -inputs -outputs
detailed_placement

# TREES
# Each SRAM sits alone behind the clock gate of its wrapper, so the builder balances its clock pin with
# the registers and does not gather the SRAMs on a macro tree of their own.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
set ::clock_tree_built 1
estimate_parasitics -placement

# SPARE FLOPS
# The tree builder stops on a dont-touch sink, so a build's spare flops are kept only from here on.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# INSERTION DELAY OF CFG_CLK
# The cfg_clk tree is far smaller than the core_clk tree. The paths between the clocks are timed as
# synchronous, so buffers go in ahead of its root for as long as each one brings the mean arrivals of
# the two trees closer. The last one, which overshoots, is taken out again.
proc clock_lag {scene} {
    estimate_parasitics -placement
    expr {[mean_register_arrival core_clk $scene] - [mean_register_arrival cfg_clk $scene]}
}
set scene [lindex $timing_modes 0]_slow
set block [ord::get_db_block]
set root_net [[$block findBTerm cfg_clk] getNet]
set lag [clock_lag $scene]
set count 0
while {$lag > 0} {
    set root [lindex [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"] 0]
    set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $clock_buffer -load_pins [list $root] \
        -buffer_name cfg_clk_delay -net_name cfg_clk_delay]]]
    set next [clock_lag $scene]
    if {abs($next) >= abs($lag)} {
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $root_net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        set lag [clock_lag $scene]
        break
    }
    set lag $next
    incr count
}
puts [format "cfg_clk: %d delay buffers, %.1f ps ahead of core_clk" $count $lag]

# REPAIR
foreach mode $timing_modes {
    read_sdc -mode $mode constraints/$mode.sdc
}
set_mode [lindex $timing_modes 0]
estimate_parasitics -placement
ration_slvt
repair_design
# A build can narrow the repair through REPAIR_OPTIONS, so that it leaves endpoints that already meet
# the margins as they are.
set repair_options [expr {[info exists ::env(REPAIR_OPTIONS)] ? $::env(REPAIR_OPTIONS) : {}}]
set guard [electrical_guard_start $timing_modes]
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_options
electrical_guard_end $guard
detailed_placement
optimize_mirroring
check_placement
report_scenes
check_slvt

global_connect

write_db $::env(BUILD)/cts.odb
write_def $::env(BUILD)/cts.def
