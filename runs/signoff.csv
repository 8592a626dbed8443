name,figure,value
dcw_bank,bench_busy_end_ns,9007.9
dcw_bank,bench_busy_start_ns,7487.9
dcw_bank,bench_cycles,9067
dcw_bank,bench_hit_descriptors_per_cycle,4
dcw_bank,bench_hit_latency_cycles,11
dcw_bank,bench_idle_end_ns,7447.9
dcw_bank,bench_idle_start_ns,5247.9
dcw_bank,cell_area_um2,2797.41
dcw_bank,core_area_um2,9818.83
dcw_bank,die_area_um2,10260.7
dcw_bank,excepted_endpoints,0
dcw_bank,exceptions,2
dcw_bank,hold_slack_ns,0.013247
dcw_bank,period_ns,1
dcw_bank,power_mw,38.0385
dcw_bank,setup_slack_ns,0.016389
dcw_bank,synth_cells,11082
dcw_bank,timed_endpoints,18674
dcw_bank,wire_length_um,132614
dcw_bank_eco,bench_busy_end_ns,9019.9
dcw_bank_eco,bench_busy_start_ns,7499.9
dcw_bank_eco,bench_cycles,9079
dcw_bank_eco,bench_hit_descriptors_per_cycle,4
dcw_bank_eco,bench_hit_latency_cycles,11
dcw_bank_eco,bench_idle_end_ns,7459.9
dcw_bank_eco,bench_idle_start_ns,5259.9
dcw_bank_eco,cell_area_um2,2802.87
dcw_bank_eco,core_area_um2,9818.83
dcw_bank_eco,die_area_um2,10260.7
dcw_bank_eco,eco_cells_added_or_moved,53
dcw_bank_eco,excepted_endpoints,0
dcw_bank_eco,exceptions,2
dcw_bank_eco,hold_slack_ns,0.013087
dcw_bank_eco,period_ns,1
dcw_bank_eco,power_mw,38.051
dcw_bank_eco,setup_slack_ns,0.016305
dcw_bank_eco,synth_cells,11252
dcw_bank_eco,timed_endpoints,18688
dcw_bank_eco,wire_length_um,132865
dcw_bank_f1100,bench_busy_end_ns,8266.3
dcw_bank_f1100,bench_busy_start_ns,6883.1
dcw_bank_f1100,bench_cycles,9143
dcw_bank_f1100,bench_hit_descriptors_per_cycle,4
dcw_bank_f1100,bench_hit_latency_cycles,11
dcw_bank_f1100,bench_idle_end_ns,6846.7
dcw_bank_f1100,bench_idle_start_ns,4844.7
dcw_bank_f1100,cell_area_um2,2807.55
dcw_bank_f1100,core_area_um2,9818.83
dcw_bank_f1100,die_area_um2,10260.7
dcw_bank_f1100,excepted_endpoints,0
dcw_bank_f1100,exceptions,2
dcw_bank_f1100,hold_slack_ns,0.010024
dcw_bank_f1100,period_ns,0.909
dcw_bank_f1100,power_mw,41.7384
dcw_bank_f1100,setup_slack_ns,0.009673
dcw_bank_f1100,synth_cells,11105
dcw_bank_f1100,timed_endpoints,18674
dcw_bank_f1100,wire_length_um,135065
dcw_bank_meco,bench_busy_end_ns,9037.9
dcw_bank_meco,bench_busy_start_ns,7517.9
dcw_bank_meco,bench_cycles,9097
dcw_bank_meco,bench_hit_descriptors_per_cycle,4
dcw_bank_meco,bench_hit_latency_cycles,11
dcw_bank_meco,bench_idle_end_ns,7477.9
dcw_bank_meco,bench_idle_start_ns,5277.9
dcw_bank_meco,cell_area_um2,2802.87
dcw_bank_meco,core_area_um2,9818.83
dcw_bank_meco,die_area_um2,10260.7
dcw_bank_meco,excepted_endpoints,0
dcw_bank_meco,exceptions,2
dcw_bank_meco,hold_slack_ns,0.013087
dcw_bank_meco,meco_cells_changed,0
dcw_bank_meco,period_ns,1
dcw_bank_meco,power_mw,38.0568
dcw_bank_meco,setup_slack_ns,0.016304
dcw_bank_meco,synth_cells,11278
dcw_bank_meco,timed_endpoints,18690
dcw_bank_meco,wire_length_um,132878
dcw_top,bench_busy_end_ns,9007.9
dcw_top,bench_busy_start_ns,7487.9
dcw_top,bench_cycles,9067
dcw_top,bench_hit_descriptors_per_cycle,4
dcw_top,bench_hit_latency_cycles,11
dcw_top,bench_idle_end_ns,7447.9
dcw_top,bench_idle_start_ns,5247.9
dcw_top,cell_area_um2,2772.24
dcw_top,core_area_um2,116528
dcw_top,die_area_um2,118098
dcw_top,excepted_endpoints,324
dcw_top,exceptions,13
dcw_top,hold_slack_ns,0.016496
dcw_top,max_delays_ns,1
dcw_top,period_ns,1
dcw_top,power_mw,171.953
dcw_top,setup_slack_ns,0.024221
dcw_top,synth_cells,7178
dcw_top,timed_endpoints,15562
dcw_top,wire_length_um,832352
dcw_top_eco,bench_busy_end_ns,9019.9
dcw_top_eco,bench_busy_start_ns,7499.9
dcw_top_eco,bench_cycles,9079
dcw_top_eco,bench_hit_descriptors_per_cycle,4
dcw_top_eco,bench_hit_latency_cycles,11
dcw_top_eco,bench_idle_end_ns,7459.9
dcw_top_eco,bench_idle_start_ns,5259.9
dcw_top_eco,cell_area_um2,2772.24
dcw_top_eco,core_area_um2,116528
dcw_top_eco,die_area_um2,118098
dcw_top_eco,excepted_endpoints,324
dcw_top_eco,exceptions,13
dcw_top_eco,hold_slack_ns,0.016496
dcw_top_eco,max_delays_ns,1
dcw_top_eco,period_ns,1
dcw_top_eco,power_mw,171.994
dcw_top_eco,setup_slack_ns,0.024221
dcw_top_eco,synth_cells,7178
dcw_top_eco,timed_endpoints,15562
dcw_top_eco,wire_length_um,832352
dcw_top_f1100,bench_busy_end_ns,8266.3
dcw_top_f1100,bench_busy_start_ns,6883.1
dcw_top_f1100,bench_cycles,9143
dcw_top_f1100,bench_hit_descriptors_per_cycle,4
dcw_top_f1100,bench_hit_latency_cycles,11
dcw_top_f1100,bench_idle_end_ns,6846.7
dcw_top_f1100,bench_idle_start_ns,4844.7
dcw_top_f1100,cell_area_um2,2966.2
dcw_top_f1100,core_area_um2,116528
dcw_top_f1100,die_area_um2,118098
dcw_top_f1100,excepted_endpoints,324
dcw_top_f1100,exceptions,13
dcw_top_f1100,hold_slack_ns,0.015028
dcw_top_f1100,max_delays_ns,0.909
dcw_top_f1100,period_ns,0.909
dcw_top_f1100,power_mw,189.59
dcw_top_f1100,setup_slack_ns,0.019723
dcw_top_f1100,synth_cells,8255
dcw_top_f1100,timed_endpoints,15562
dcw_top_f1100,wire_length_um,833535
dcw_top_meco,bench_busy_end_ns,9037.9
dcw_top_meco,bench_busy_start_ns,7517.9
dcw_top_meco,bench_cycles,9097
dcw_top_meco,bench_hit_descriptors_per_cycle,4
dcw_top_meco,bench_hit_latency_cycles,11
dcw_top_meco,bench_idle_end_ns,7477.9
dcw_top_meco,bench_idle_start_ns,5277.9
dcw_top_meco,cell_area_um2,2772.24
dcw_top_meco,core_area_um2,116528
dcw_top_meco,die_area_um2,118098
dcw_top_meco,excepted_endpoints,324
dcw_top_meco,exceptions,13
dcw_top_meco,hold_slack_ns,0.016496
dcw_top_meco,max_delays_ns,1
dcw_top_meco,period_ns,1
dcw_top_meco,power_mw,172.004
dcw_top_meco,setup_slack_ns,0.024221
dcw_top_meco,synth_cells,7178
dcw_top_meco,timed_endpoints,15562
dcw_top_meco,wire_length_um,832352
dcw_walker,bench_busy_end_ns,9007.9
dcw_walker,bench_busy_start_ns,7487.9
dcw_walker,bench_cycles,9067
dcw_walker,bench_hit_descriptors_per_cycle,4
dcw_walker,bench_hit_latency_cycles,11
dcw_walker,bench_idle_end_ns,7447.9
dcw_walker,bench_idle_start_ns,5247.9
dcw_walker,cell_area_um2,1911.16
dcw_walker,core_area_um2,4111.56
dcw_walker,die_area_um2,4489.67
dcw_walker,excepted_endpoints,0
dcw_walker,exceptions,2
dcw_walker,hold_slack_ns,0.010218
dcw_walker,period_ns,1
dcw_walker,power_mw,11.8397
dcw_walker,setup_slack_ns,0.024369
dcw_walker,synth_cells,8750
dcw_walker,timed_endpoints,12896
dcw_walker,wire_length_um,75112.6
dcw_walker_f1100,bench_busy_end_ns,8266.3
dcw_walker_f1100,bench_busy_start_ns,6883.1
dcw_walker_f1100,bench_cycles,9143
dcw_walker_f1100,bench_hit_descriptors_per_cycle,4
dcw_walker_f1100,bench_hit_latency_cycles,11
dcw_walker_f1100,bench_idle_end_ns,6846.7
dcw_walker_f1100,bench_idle_start_ns,4844.7
dcw_walker_f1100,cell_area_um2,1949.67
dcw_walker_f1100,core_area_um2,4199.04
dcw_walker_f1100,die_area_um2,4489.67
dcw_walker_f1100,excepted_endpoints,0
dcw_walker_f1100,exceptions,2
dcw_walker_f1100,hold_slack_ns,0.01294
dcw_walker_f1100,period_ns,0.909
dcw_walker_f1100,power_mw,12.9062
dcw_walker_f1100,setup_slack_ns,0.010936
dcw_walker_f1100,synth_cells,8838
dcw_walker_f1100,timed_endpoints,12896
dcw_walker_f1100,wire_length_um,76366.4
