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
dvf_top_commit_status,bench_cycles,3191
dvf_top_commit_status,bench_event_cycles,373
dvf_top_commit_status,bench_vertex_latency_cycles,431
dvf_top_commit_status,cell_area_um2,9784.14
dvf_top_commit_status,core_area_um2,20869.2
dvf_top_commit_status,die_area_um2,22172.8
dvf_top_commit_status,excepted_endpoints,0
dvf_top_commit_status,exceptions,6
dvf_top_commit_status,hold_slack_ns,0.008861
dvf_top_commit_status,period_ns,0.924
dvf_top_commit_status,power_mw,53.343
dvf_top_commit_status,setup_slack_ns,0.017301
dvf_top_commit_status,synth_cells,55573
dvf_top_commit_status,timed_endpoints,75677
dvf_top_commit_status,wire_length_um,297572
dvf_top_recovery,bench_cycles,3191
dvf_top_recovery,bench_event_cycles,373
dvf_top_recovery,bench_vertex_latency_cycles,431
dvf_top_recovery,cell_area_um2,9781.88
dvf_top_recovery,core_area_um2,20869.2
dvf_top_recovery,die_area_um2,22172.8
dvf_top_recovery,excepted_endpoints,0
dvf_top_recovery,exceptions,6
dvf_top_recovery,hold_slack_ns,0.008862
dvf_top_recovery,period_ns,0.924
dvf_top_recovery,power_mw,53.3408
dvf_top_recovery,setup_slack_ns,0.017301
dvf_top_recovery,synth_cells,56127
dvf_top_recovery,timed_endpoints,75671
dvf_top_recovery,wire_length_um,297362
dvf_top_two_lanes,bench_cycles,3129
dvf_top_two_lanes,bench_event_cycles,364
dvf_top_two_lanes,bench_event_tracks,36
dvf_top_two_lanes,bench_vertex_latency_cycles,415
dvf_top_two_lanes,cell_area_um2,18029.6
dvf_top_two_lanes,core_area_um2,36446.7
dvf_top_two_lanes,die_area_um2,38162.7
dvf_top_two_lanes,excepted_endpoints,0
dvf_top_two_lanes,exceptions,6
dvf_top_two_lanes,hold_slack_ns,0.008703
dvf_top_two_lanes,period_ns,0.924
dvf_top_two_lanes,power_mw,89.5655
dvf_top_two_lanes,setup_slack_ns,0.014219
dvf_top_two_lanes,synth_cells,107965
dvf_top_two_lanes,timed_endpoints,129959
dvf_top_two_lanes,wire_length_um,609111
dvf_top_two_lanes_commit_status,bench_cycles,3129
dvf_top_two_lanes_commit_status,bench_event_cycles,364
dvf_top_two_lanes_commit_status,bench_event_tracks,36
dvf_top_two_lanes_commit_status,bench_vertex_latency_cycles,415
dvf_top_two_lanes_commit_status,cell_area_um2,18279.7
dvf_top_two_lanes_commit_status,core_area_um2,36446.7
dvf_top_two_lanes_commit_status,die_area_um2,38162.7
dvf_top_two_lanes_commit_status,excepted_endpoints,0
dvf_top_two_lanes_commit_status,exceptions,6
dvf_top_two_lanes_commit_status,hold_slack_ns,0.009004
dvf_top_two_lanes_commit_status,period_ns,0.924
dvf_top_two_lanes_commit_status,power_mw,89.8444
dvf_top_two_lanes_commit_status,setup_slack_ns,0.014741
dvf_top_two_lanes_commit_status,synth_cells,107631
dvf_top_two_lanes_commit_status,timed_endpoints,130316
dvf_top_two_lanes_commit_status,wire_length_um,613714
dvf_top_two_lanes_spares,bench_cycles,3129
dvf_top_two_lanes_spares,bench_event_cycles,364
dvf_top_two_lanes_spares,bench_event_tracks,36
dvf_top_two_lanes_spares,bench_vertex_latency_cycles,415
dvf_top_two_lanes_spares,cell_area_um2,18276.6
dvf_top_two_lanes_spares,core_area_um2,36446.7
dvf_top_two_lanes_spares,die_area_um2,38162.7
dvf_top_two_lanes_spares,excepted_endpoints,0
dvf_top_two_lanes_spares,exceptions,6
dvf_top_two_lanes_spares,hold_slack_ns,0.009012
dvf_top_two_lanes_spares,period_ns,0.924
dvf_top_two_lanes_spares,power_mw,89.839
dvf_top_two_lanes_spares,setup_slack_ns,0.014853
dvf_top_two_lanes_spares,synth_cells,107965
dvf_top_two_lanes_spares,timed_endpoints,130310
dvf_top_two_lanes_spares,wire_length_um,612754
dvf_top_vtx_limit,bench_cycles,3191
dvf_top_vtx_limit,bench_event_cycles,373
dvf_top_vtx_limit,bench_vertex_latency_cycles,431
dvf_top_vtx_limit,cell_area_um2,10001.4
dvf_top_vtx_limit,core_area_um2,20869.2
dvf_top_vtx_limit,die_area_um2,22172.8
dvf_top_vtx_limit,excepted_endpoints,0
dvf_top_vtx_limit,exceptions,6
dvf_top_vtx_limit,hold_slack_ns,0.009626
dvf_top_vtx_limit,period_ns,0.924
dvf_top_vtx_limit,power_mw,55.0325
dvf_top_vtx_limit,setup_slack_ns,0.021459
dvf_top_vtx_limit,synth_cells,56127
dvf_top_vtx_limit,timed_endpoints,75671
dvf_top_vtx_limit,wire_length_um,298546
