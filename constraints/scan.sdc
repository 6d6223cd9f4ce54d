# SCAN CHAINS
# Chain 7 holds the cfg_clk registers and chains 0 to 6 the core_clk registers, as the stitching step builds them.
# The chain ports are timed in every mode, with 30% of the core clock period outside the block.
set scan_budget [expr {$core_period * 0.3}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival core_clk] -max $scan_budget $core_scan_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_in
set_output_delay {*}[at_mean_arrival core_clk] -max $scan_budget $core_scan_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_out
set_input_delay {*}[at_mean_arrival cfg_clk] -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {scan_out[7]}]
