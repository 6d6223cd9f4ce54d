# FUNCTIONAL PORTS UNDER TEST
# The tester drives and samples the functional ports at the test clock, with 30% of the period outside the block.
set test_budget [expr {$core_period * 0.3}]
set core_inputs [get_ports {trk_valid trk_data[*] trk_last}]
set core_outputs [get_ports {trk_ready vtx_valid vtx_data[*] vtx_last}]
set cfg_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set cfg_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max $test_budget $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max $test_budget $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs
set_input_delay {*}[at_mean_arrival cfg_clk] -max $test_budget $cfg_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $cfg_inputs
set_output_delay {*}[at_mean_arrival cfg_clk] -max $test_budget $cfg_outputs
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 $cfg_outputs
