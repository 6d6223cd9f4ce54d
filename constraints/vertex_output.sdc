# VERTEX OUTPUT
set vertex_outputs [get_ports {vtx_valid vtx_data[*] vtx_last}]
set_output_delay {*}[at_mean_arrival core_clk] -max 415 $vertex_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $vertex_outputs
