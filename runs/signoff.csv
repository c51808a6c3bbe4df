name,figure,value
epc_tile,aspect_ratio,1
epc_tile,bench_ops_per_step,16
epc_tile,bench_resume_latency_edges,3
epc_tile,bench_run_end_ns,55188.4
epc_tile,bench_run_start_ns,55046.2
epc_tile,bench_stall_end_ns,55531.7
epc_tile,bench_stall_latency_edges,3
epc_tile,bench_stall_start_ns,55202.8
epc_tile,cell_area_um2,1895.6
epc_tile,core_area_um2,2604.06
epc_tile,die_area_um2,2829.18
epc_tile,excepted_endpoints,4
epc_tile,exceptions,4
epc_tile,hold_slack_ns,0.0084
epc_tile,max_delays_ns,1.111
epc_tile,period_ns,1.111
epc_tile,power_mw,0.238623
epc_tile,setup_slack_ns,0.039584
epc_tile,synth_cells,8438
epc_tile,timed_endpoints,9638
epc_tile,wire_length_um,84226.7
