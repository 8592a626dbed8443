name,figure,value
dcw_bank,bench_busy_end_ns,9007.9
dcw_bank,bench_busy_start_ns,7487.9
dcw_bank,bench_cycles,9067
dcw_bank,bench_hit_descriptors_per_cycle,4
dcw_bank,bench_hit_latency_cycles,11
dcw_bank,bench_idle_end_ns,7447.9
dcw_bank,bench_idle_start_ns,5247.9
dcw_bank,cell_area_um2,2757.72
dcw_bank,core_area_um2,9818.83
dcw_bank,die_area_um2,10260.7
dcw_bank,excepted_endpoints,0
dcw_bank,exceptions,2
dcw_bank,hold_slack_ns,0.010553
dcw_bank,period_ns,1
dcw_bank,power_mw,37.991
dcw_bank,setup_slack_ns,0.027372
dcw_bank,synth_cells,11082
dcw_bank,timed_endpoints,18636
dcw_bank,wire_length_um,133389
dcw_bank_eco,bench_busy_end_ns,9019.9
dcw_bank_eco,bench_busy_start_ns,7499.9
dcw_bank_eco,bench_cycles,9079
dcw_bank_eco,bench_hit_descriptors_per_cycle,4
dcw_bank_eco,bench_hit_latency_cycles,11
dcw_bank_eco,bench_idle_end_ns,7459.9
dcw_bank_eco,bench_idle_start_ns,5259.9
dcw_bank_eco,cell_area_um2,2760.84
dcw_bank_eco,core_area_um2,9818.83
dcw_bank_eco,die_area_um2,10260.7
dcw_bank_eco,eco_cells_added_or_moved,27
dcw_bank_eco,excepted_endpoints,0
dcw_bank_eco,exceptions,2
dcw_bank_eco,hold_slack_ns,0.010708
dcw_bank_eco,period_ns,1
dcw_bank_eco,power_mw,38.0013
dcw_bank_eco,setup_slack_ns,0.022047
dcw_bank_eco,synth_cells,11252
dcw_bank_eco,timed_endpoints,18648
dcw_bank_eco,wire_length_um,133614
dcw_top,bench_busy_end_ns,9007.9
dcw_top,bench_busy_start_ns,7487.9
dcw_top,bench_cycles,9067
dcw_top,bench_hit_descriptors_per_cycle,4
dcw_top,bench_hit_latency_cycles,11
dcw_top,bench_idle_end_ns,7447.9
dcw_top,bench_idle_start_ns,5247.9
dcw_top,cell_area_um2,2550.1
dcw_top,core_area_um2,116528
dcw_top,die_area_um2,118098
dcw_top,excepted_endpoints,320
dcw_top,exceptions,13
dcw_top,hold_slack_ns,0.01745
dcw_top,max_delays_ns,1
dcw_top,period_ns,1
dcw_top,power_mw,171.464
dcw_top,setup_slack_ns,0.020619
dcw_top,synth_cells,7161
dcw_top,timed_endpoints,15432
dcw_top,wire_length_um,824015
dcw_top_eco,bench_busy_end_ns,9019.9
dcw_top_eco,bench_busy_start_ns,7499.9
dcw_top_eco,bench_cycles,9079
dcw_top_eco,bench_hit_descriptors_per_cycle,4
dcw_top_eco,bench_hit_latency_cycles,11
dcw_top_eco,bench_idle_end_ns,7459.9
dcw_top_eco,bench_idle_start_ns,5259.9
dcw_top_eco,cell_area_um2,2550.1
dcw_top_eco,core_area_um2,116528
dcw_top_eco,die_area_um2,118098
dcw_top_eco,excepted_endpoints,320
dcw_top_eco,exceptions,13
dcw_top_eco,hold_slack_ns,0.01745
dcw_top_eco,max_delays_ns,1
dcw_top_eco,period_ns,1
dcw_top_eco,power_mw,171.498
dcw_top_eco,setup_slack_ns,0.020619
dcw_top_eco,synth_cells,7161
dcw_top_eco,timed_endpoints,15432
dcw_top_eco,wire_length_um,824015
dcw_walker,bench_busy_end_ns,9007.9
dcw_walker,bench_busy_start_ns,7487.9
dcw_walker,bench_cycles,9067
dcw_walker,bench_hit_descriptors_per_cycle,4
dcw_walker,bench_hit_latency_cycles,11
dcw_walker,bench_idle_end_ns,7447.9
dcw_walker,bench_idle_start_ns,5247.9
dcw_walker,cell_area_um2,1925.35
dcw_walker,core_area_um2,4199.04
dcw_walker,die_area_um2,4489.67
dcw_walker,excepted_endpoints,0
dcw_walker,exceptions,2
dcw_walker,hold_slack_ns,0.012088
dcw_walker,period_ns,1
dcw_walker,power_mw,11.7744
dcw_walker,setup_slack_ns,0.025825
dcw_walker,synth_cells,8875
dcw_walker,timed_endpoints,12876
dcw_walker,wire_length_um,75626.4
