# CLOCK
# A synthesis script may set core_period lower to see the unit's margin.
if {![info exists core_period]} {
    set core_period 924
}
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# INPUTS
# Every input comes from a register in the lanes or in control (candidate, end marker, shadows, reset).
# The delay is that register's clock-to-output at SS (about 70 ps with a few loads) plus a buffered
# wire from the lane stripes to the east band.
# A synthesis script may set unit_input_delay to the arrival read in the routed block.
if {![info exists unit_input_delay]} {
    set unit_input_delay 150
}
set unit_inputs [get_ports {rst candidate* end_* shadow*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $unit_inputs
set_input_delay -clock core_clk -max $unit_input_delay $unit_inputs
set_input_delay -clock core_clk -min 0 $unit_inputs

# OUTPUTS
# The vertex outputs leave the block through its vertex pins with no more logic, so they get the
# block's own vertex output budget. emit_done goes to a control register and takes the same figure.
set_load 4 [all_outputs]
set_output_delay -clock core_clk -max 415 [all_outputs]
set_output_delay -clock core_clk -min 0 [all_outputs]
