name,figure,value
dir_slice,bench_broadcast_heavy_ack_delay_mean_cycles,1953.8
dir_slice,bench_broadcast_heavy_ack_link_use,1
dir_slice,bench_broadcast_heavy_broadcast_round_share,0.9922
dir_slice,bench_broadcast_heavy_lookups_per_bank_cycle,0.0409
dir_slice,bench_cycles,71397
dir_slice,bench_directed_latency_max_cycles,135
dir_slice,bench_idle_latency_bank0_cycles,7
dir_slice,bench_idle_latency_bank1_cycles,7
dir_slice,bench_idle_latency_bank2_cycles,7
dir_slice,bench_idle_latency_bank3_cycles,7
dir_slice,bench_idle_latency_bank4_cycles,7
dir_slice,bench_idle_latency_bank5_cycles,7
dir_slice,bench_idle_latency_max_cycles,7
dir_slice,bench_idle_latency_min_cycles,7
dir_slice,bench_paired_banks_requests_per_cycle,2
dir_slice,bench_sustained_lookups_per_bank_cycle,0.289
dir_slice,bench_workload_ack_delay_mean_cycles,57.1
dir_slice,bench_workload_ack_link_use,0.598
dir_slice,bench_workload_acks_needed_per_cycle,0.93
dir_slice,bench_workload_broadcast_round_share,0.0826
dir_slice,bench_workload_held_rdx_share_final,0.1
dir_slice,bench_workload_invalidating_share,0.1045
dir_slice,bench_workload_part_acks_needed_max,0.97
dir_slice,bench_workload_part_rate_min,0.2878
dir_slice,bench_workload_records_full_share,0
dir_slice,bench_workload_retry_share,0.0053
dir_slice,bench_workload_targets_per_round_mean,6.62
dir_slice,bench_workload_window_end_ns,82971.5
dir_slice,bench_workload_window_start_ns,47691.5
dir_slice,cell_area_um2,10294.4
dir_slice,core_area_um2,50568.3
dir_slice,die_area_um2,50679.2
dir_slice,excepted_endpoints,1524
dir_slice,exceptions,13
dir_slice,hold_slack_ns,0.006507
dir_slice,idle_latency_spread_cycles,0
dir_slice,max_delays_ns,1.176
dir_slice,period_ns,1.176
dir_slice,power_mw,96.2748
dir_slice,setup_slack_ns,0.022735
dir_slice,synth_cells,58863
dir_slice,timed_endpoints,58242
dir_slice,wire_length_um,600461
dir_slice8,bench_broadcast_heavy_ack_delay_mean_cycles,1941.7
dir_slice8,bench_broadcast_heavy_ack_link_use,1
dir_slice8,bench_broadcast_heavy_broadcast_round_share,0.9921
dir_slice8,bench_broadcast_heavy_lookups_per_bank_cycle,0.0324
dir_slice8,bench_cycles,71593
dir_slice8,bench_directed_latency_max_cycles,135
dir_slice8,bench_idle_latency_bank0_cycles,7
dir_slice8,bench_idle_latency_bank1_cycles,7
dir_slice8,bench_idle_latency_bank2_cycles,7
dir_slice8,bench_idle_latency_bank3_cycles,7
dir_slice8,bench_idle_latency_bank4_cycles,7
dir_slice8,bench_idle_latency_bank5_cycles,7
dir_slice8,bench_idle_latency_bank6_cycles,7
dir_slice8,bench_idle_latency_bank7_cycles,7
dir_slice8,bench_idle_latency_max_cycles,7
dir_slice8,bench_idle_latency_min_cycles,7
dir_slice8,bench_paired_banks_requests_per_cycle,2
dir_slice8,bench_sustained_lookups_per_bank_cycle,0.2394
dir_slice8,bench_workload_ack_delay_mean_cycles,64.9
dir_slice8,bench_workload_ack_link_use,0.6749
dir_slice8,bench_workload_acks_needed_per_cycle,1.28
dir_slice8,bench_workload_broadcast_round_share,0.0869
dir_slice8,bench_workload_held_rdx_share_final,0.11
dir_slice8,bench_workload_invalidating_share,0.1031
dir_slice8,bench_workload_part_acks_needed_max,1.34
dir_slice8,bench_workload_part_rate_min,0.2389
dir_slice8,bench_workload_records_full_share,0
dir_slice8,bench_workload_retry_share,0.0045
dir_slice8,bench_workload_targets_per_round_mean,6.87
dir_slice8,bench_workload_window_end_ns,82971.5
dir_slice8,bench_workload_window_start_ns,47691.5
dir_slice8,cell_area_um2,13080.3
dir_slice8,core_area_um2,65838.6
dir_slice8,die_area_um2,65965.2
dir_slice8,excepted_endpoints,1524
dir_slice8,exceptions,13
dir_slice8,hold_slack_ns,0.006073
dir_slice8,idle_latency_spread_cycles,0
dir_slice8,max_delays_ns,1.176
dir_slice8,period_ns,1.176
dir_slice8,power_mw,121.174
dir_slice8,setup_slack_ns,0.003886
dir_slice8,synth_cells,74069
dir_slice8,timed_endpoints,73150
dir_slice8,wire_length_um,795004
