name,figure,value
hubnerite_dir,bench_hit_latency_cycles,8
hubnerite_dir,bench_idle_window_end_ns,4360
hubnerite_dir,bench_idle_window_start_ns,610
hubnerite_dir,bench_quarter_requests_per_cycle,0.6649
hubnerite_dir,bench_quarter_window_end_ns,11302.5
hubnerite_dir,bench_quarter_window_start_ns,1302.5
hubnerite_dir,bench_requests_per_cycle,4
hubnerite_dir,bench_workload_requests_per_cycle,2.6409
hubnerite_dir,bench_workload_window_end_ns,11302.5
hubnerite_dir,bench_workload_window_start_ns,1302.5
hubnerite_dir,cell_area_um2,8606.24
hubnerite_dir,core_area_um2,235928
hubnerite_dir,die_area_um2,240143
hubnerite_dir,excepted_endpoints,279
hubnerite_dir,exceptions,14
hubnerite_dir,hold_slack_ns,0.009232
hubnerite_dir,max_delays_ns,1.25
hubnerite_dir,period_ns,1.25
hubnerite_dir,power_mw,200.982
hubnerite_dir,setup_slack_ns,0.015511
hubnerite_dir,synth_cells,31978
hubnerite_dir,timed_endpoints,37120
hubnerite_dir,wire_length_um,1.32136e+06
hubnerite_shard,bench_hit_latency_cycles,8
hubnerite_shard,bench_idle_window_end_ns,4360
hubnerite_shard,bench_idle_window_start_ns,610
hubnerite_shard,bench_quarter_requests_per_cycle,0.6649
hubnerite_shard,bench_quarter_window_end_ns,11302.5
hubnerite_shard,bench_quarter_window_start_ns,1302.5
hubnerite_shard,bench_requests_per_cycle,4
hubnerite_shard,bench_workload_requests_per_cycle,2.6409
hubnerite_shard,bench_workload_window_end_ns,11302.5
hubnerite_shard,bench_workload_window_start_ns,1302.5
hubnerite_shard,cell_area_um2,4216.73
hubnerite_shard,core_area_um2,12211.3
hubnerite_shard,die_area_um2,13185.3
hubnerite_shard,excepted_endpoints,0
hubnerite_shard,exceptions,4
hubnerite_shard,hold_slack_ns,0.008281
hubnerite_shard,period_ns,1.25
hubnerite_shard,power_mw,22.9665
hubnerite_shard,setup_slack_ns,0.01946
hubnerite_shard,synth_cells,30597
hubnerite_shard,timed_endpoints,17212
hubnerite_shard,wire_length_um,194673
