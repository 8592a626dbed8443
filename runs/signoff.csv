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
dcw_top,bench_busy_end_ns,9007.9
dcw_top,bench_busy_start_ns,7487.9
dcw_top,bench_cycles,9067
dcw_top,bench_hit_descriptors_per_cycle,4
dcw_top,bench_hit_latency_cycles,11
dcw_top,bench_idle_end_ns,7447.9
dcw_top,bench_idle_start_ns,5247.9
dcw_top,cell_area_um2,2612.95
dcw_top,core_area_um2,116528
dcw_top,die_area_um2,118098
dcw_top,excepted_endpoints,320
dcw_top,exceptions,13
dcw_top,hold_slack_ns,0.015762
dcw_top,max_delays_ns,1
dcw_top,period_ns,1
dcw_top,power_mw,171.703
dcw_top,setup_slack_ns,0.005494
dcw_top,synth_cells,7161
dcw_top,timed_endpoints,15432
dcw_top,wire_length_um,822550
dcw_walker,bench_busy_end_ns,9007.9
dcw_walker,bench_busy_start_ns,7487.9
dcw_walker,bench_cycles,9067
dcw_walker,bench_hit_descriptors_per_cycle,4
dcw_walker,bench_hit_latency_cycles,11
dcw_walker,bench_idle_end_ns,7447.9
dcw_walker,bench_idle_start_ns,5247.9
dcw_walker,cell_area_um2,2012.17
dcw_walker,core_area_um2,4199.04
dcw_walker,die_area_um2,4489.67
dcw_walker,excepted_endpoints,0
dcw_walker,exceptions,2
dcw_walker,hold_slack_ns,0.013876
dcw_walker,period_ns,1
dcw_walker,power_mw,11.931
dcw_walker,setup_slack_ns,0.02758
dcw_walker,synth_cells,8834
dcw_walker,timed_endpoints,13554
dcw_walker,wire_length_um,65493
