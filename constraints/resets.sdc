# RESETS
# Both resets are synchronous and registered once at the pin, so each gets half of its clock's period.
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {$core_period * 0.5}] [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] -max [expr {$cfg_period * 0.5}] [get_ports cfg_rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports cfg_rst_n]
