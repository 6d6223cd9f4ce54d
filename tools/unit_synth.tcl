set out [lindex $argv 0]
set top [lindex $argv 1]
set parameters [lindex $argv 2]
set constraints [lindex $argv 3]
set sources [lrange $argv 4 end]
set_thread_count $::env(THREADS)
read_liberty {*}$::env(LIBERTY)

# CELL CHOICE
# The cells and flops are those of the whole block's synthesis, with LVT alone, so that a unit that meets
# the clock here leaves the SLVT share to the rest of the block.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach parameter $parameters {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$sources
# UNIT_PERIOD, in ps, times the unit at a shorter clock than its constraints give, to see its margin.
if {[info exists ::env(UNIT_PERIOD)]} {
    set core_period $::env(UNIT_PERIOD)
}
# UNIT_INPUT_DELAY, in ps, replaces the input delay that the constraints estimate.
if {[info exists ::env(UNIT_INPUT_DELAY)]} {
    set unit_input_delay $::env(UNIT_INPUT_DELAY)
}
read_sdc $constraints

synthesize -effort high -stages $out/stages
report_results
report_cell_usage
report_estimate -path_count 4
report_checks -path_count 5 -format end
report_checks
write_netlist $out/$top.v
