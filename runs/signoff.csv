name,figure,value
hubnerite_dir,bench_hit_latency_cycles,8
hubnerite_dir,bench_idle_window_end_ns,4360
hubnerite_dir,bench_idle_window_start_ns,610
hubnerite_dir,bench_quarter_requests_per_cycle,0.6372
hubnerite_dir,bench_quarter_window_end_ns,5851.2
hubnerite_dir,bench_quarter_window_start_ns,851.2
hubnerite_dir,bench_requests_per_cycle,4
hubnerite_dir,bench_workload_requests_per_cycle,2.5505
hubnerite_dir,bench_workload_window_end_ns,5851.2
hubnerite_dir,bench_workload_window_start_ns,851.2
hubnerite_dir,cell_area_um2,8240.15
hubnerite_dir,core_area_um2,235928
hubnerite_dir,die_area_um2,240143
hubnerite_dir,excepted_endpoints,265
hubnerite_dir,exceptions,14
hubnerite_dir,hold_slack_ns,0.007088
hubnerite_dir,max_delays_ns,1.25
hubnerite_dir,period_ns,1.25
hubnerite_dir,power_mw,195.482
hubnerite_dir,setup_slack_ns,0.015083
hubnerite_dir,synth_cells,31339
hubnerite_dir,timed_endpoints,34824
hubnerite_dir,wire_length_um,1.29353e+06
hubnerite_shard,bench_hit_latency_cycles,8
hubnerite_shard,bench_idle_window_end_ns,4360
hubnerite_shard,bench_idle_window_start_ns,610
hubnerite_shard,bench_quarter_requests_per_cycle,0.6372
hubnerite_shard,bench_quarter_window_end_ns,5851.2
hubnerite_shard,bench_quarter_window_start_ns,851.2
hubnerite_shard,bench_requests_per_cycle,4
hubnerite_shard,bench_workload_requests_per_cycle,2.5505
hubnerite_shard,bench_workload_window_end_ns,5851.2
hubnerite_shard,bench_workload_window_start_ns,851.2
hubnerite_shard,cell_area_um2,4110.82
hubnerite_shard,core_area_um2,12211.3
hubnerite_shard,die_area_um2,13185.3
hubnerite_shard,excepted_endpoints,0
hubnerite_shard,exceptions,4
hubnerite_shard,hold_slack_ns,0.007654
hubnerite_shard,period_ns,1.25
hubnerite_shard,power_mw,22.6244
hubnerite_shard,setup_slack_ns,0.01948
hubnerite_shard,synth_cells,29953
hubnerite_shard,timed_endpoints,16484
hubnerite_shard,wire_length_um,184409
