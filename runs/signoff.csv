name,figure,value
dvf_top,bench_cycles,3191
dvf_top,bench_event_cycles,373
dvf_top,bench_vertex_latency_cycles,431
dvf_top,cell_area_um2,9984.87
dvf_top,core_area_um2,20869.2
dvf_top,die_area_um2,22172.8
dvf_top,excepted_endpoints,0
dvf_top,exceptions,6
dvf_top,hold_slack_ns,0.009626
dvf_top,period_ns,0.924
dvf_top,power_mw,55.0026
dvf_top,setup_slack_ns,0.021456
dvf_top,synth_cells,55500
dvf_top,timed_endpoints,75545
dvf_top,wire_length_um,296150
