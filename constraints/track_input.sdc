# TRACK INPUT
set track_inputs [get_ports {trk_valid trk_data[*] trk_last}]
set_input_delay {*}[at_mean_arrival core_clk] -max 600 $track_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $track_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 600 [get_ports trk_ready]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports trk_ready]
