name,figure,value
epc_cluster,aspect_ratio,1.21742
epc_cluster,bench_hold_pin_to_frozen_edges,3
epc_cluster,bench_ops_per_step,16
epc_cluster,bench_release_pin_to_resumed_edges,3
epc_cluster,bench_run_end_ns,48325.7
epc_cluster,bench_run_start_ns,48183.5
epc_cluster,bench_stall_end_ns,48669
epc_cluster,bench_stall_q_clear_to_resumed_edges,2
epc_cluster,bench_stall_q_to_frozen_edges,2
epc_cluster,bench_stall_start_ns,48340.2
epc_cluster,cell_area_um2,2810.92
epc_cluster,core_area_um2,94232.7
epc_cluster,die_area_um2,96916.8
epc_cluster,excepted_endpoints,940
epc_cluster,exceptions,30
epc_cluster,hold_slack_ns,0.005767
epc_cluster,max_delays_ns,11.111
epc_cluster,period_ns,1.111
epc_cluster,power_mw,35.132
epc_cluster,setup_slack_ns,0.115086
epc_cluster,synth_cells,10497
epc_cluster,throughput_gops,14.4014
epc_cluster,timed_endpoints,36771
epc_cluster,wire_length_um,1.17262e+06
epc_tile,aspect_ratio,1
epc_tile,bench_hold_pin_to_frozen_edges,3
epc_tile,bench_ops_per_step,16
epc_tile,bench_release_pin_to_resumed_edges,3
epc_tile,bench_run_end_ns,48325.7
epc_tile,bench_run_start_ns,48183.5
epc_tile,bench_stall_end_ns,48669
epc_tile,bench_stall_q_clear_to_resumed_edges,2
epc_tile,bench_stall_q_to_frozen_edges,2
epc_tile,bench_stall_start_ns,48340.2
epc_tile,cell_area_um2,1870.66
epc_tile,core_area_um2,2604.06
epc_tile,die_area_um2,2829.18
epc_tile,excepted_endpoints,4
epc_tile,exceptions,4
epc_tile,hold_slack_ns,0.008348
epc_tile,max_delays_ns,1.111
epc_tile,period_ns,1.111
epc_tile,power_mw,0.14019
epc_tile,setup_slack_ns,0.016459
epc_tile,synth_cells,8438
epc_tile,timed_endpoints,9638
epc_tile,wire_length_um,86374.3
