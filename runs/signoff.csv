name,figure,value
mcl_slice,bench_chain_step_cycles,2
mcl_slice,bench_latency_cycles,22
mcl_slice,bench_lookups_per_kcycle,1000
mcl_slice,cell_area_um2,1905.46
mcl_slice,core_area_um2,7638.58
mcl_slice,die_area_um2,7924
mcl_slice,excepted_endpoints,0
mcl_slice,exceptions,2
mcl_slice,hold_slack_ns,0.009296
mcl_slice,period_ns,0.888
mcl_slice,power_mw,10.3699
mcl_slice,setup_slack_ns,0.089713
mcl_slice,synth_cells,8884
mcl_slice,timed_endpoints,12172
mcl_slice,wire_length_um,70441.6
mcl_slice_1200,bench_chain_step_cycles,2
mcl_slice_1200,bench_latency_cycles,22
mcl_slice_1200,bench_lookups_per_kcycle,1000
mcl_slice_1200,cell_area_um2,1895.76
mcl_slice_1200,core_area_um2,7638.58
mcl_slice_1200,die_area_um2,7924
mcl_slice_1200,excepted_endpoints,0
mcl_slice_1200,exceptions,2
mcl_slice_1200,hold_slack_ns,0.008288
mcl_slice_1200,period_ns,0.833
mcl_slice_1200,power_mw,11.1371
mcl_slice_1200,setup_slack_ns,0.096481
mcl_slice_1200,synth_cells,8900
mcl_slice_1200,timed_endpoints,12172
mcl_slice_1200,wire_length_um,71173.3
mcl_slice_1200_eco,bench_chain_step_cycles,2
mcl_slice_1200_eco,bench_latency_cycles,22
mcl_slice_1200_eco,bench_lookups_per_kcycle,1000
mcl_slice_1200_eco,cell_area_um2,1895.76
mcl_slice_1200_eco,core_area_um2,7638.58
mcl_slice_1200_eco,die_area_um2,7924
mcl_slice_1200_eco,excepted_endpoints,0
mcl_slice_1200_eco,exceptions,2
mcl_slice_1200_eco,hold_slack_ns,0.008282
mcl_slice_1200_eco,period_ns,0.833
mcl_slice_1200_eco,power_mw,11.1376
mcl_slice_1200_eco,setup_slack_ns,0.096482
mcl_slice_1200_eco,synth_cells,8900
mcl_slice_1200_eco,timed_endpoints,12172
mcl_slice_1200_eco,wire_length_um,71181.1
mcl_slice_eco,bench_chain_step_cycles,2
mcl_slice_eco,bench_latency_cycles,22
mcl_slice_eco,bench_lookups_per_kcycle,1000
mcl_slice_eco,cell_area_um2,1905.46
mcl_slice_eco,core_area_um2,7638.58
mcl_slice_eco,die_area_um2,7924
mcl_slice_eco,excepted_endpoints,0
mcl_slice_eco,exceptions,2
mcl_slice_eco,hold_slack_ns,0.009306
mcl_slice_eco,period_ns,0.888
mcl_slice_eco,power_mw,10.3703
mcl_slice_eco,setup_slack_ns,0.089713
mcl_slice_eco,synth_cells,8884
mcl_slice_eco,timed_endpoints,12172
mcl_slice_eco,wire_length_um,70446.9
mcl_top,bench_chain_step_cycles,2
mcl_top,bench_latency_cycles,22
mcl_top,bench_lookups_per_kcycle,1000
mcl_top,cell_area_um2,16809.7
mcl_top,core_area_um2,305423
mcl_top,die_area_um2,310219
mcl_top,excepted_endpoints,916
mcl_top,exceptions,14
mcl_top,hold_slack_ns,0.010206
mcl_top,max_delays_ns,5.388
mcl_top,period_ns,0.888
mcl_top,power_mw,91.4612
mcl_top,setup_slack_ns,0.026301
mcl_top,synth_cells,94462
mcl_top,timed_endpoints,59696
mcl_top,wire_length_um,1.47602e+06
mcl_top_1200,bench_chain_step_cycles,2
mcl_top_1200,bench_latency_cycles,22
mcl_top_1200,bench_lookups_per_kcycle,1000
mcl_top_1200,cell_area_um2,16188.3
mcl_top_1200,core_area_um2,305423
mcl_top_1200,die_area_um2,310219
mcl_top_1200,excepted_endpoints,916
mcl_top_1200,exceptions,14
mcl_top_1200,hold_slack_ns,0.008476
mcl_top_1200,max_delays_ns,5.333
mcl_top_1200,period_ns,0.833
mcl_top_1200,power_mw,98.6677
mcl_top_1200,setup_slack_ns,0.030051
mcl_top_1200,synth_cells,96246
mcl_top_1200,timed_endpoints,59696
mcl_top_1200,wire_length_um,1.40532e+06
mcl_top_1200_eco,bench_chain_step_cycles,2
mcl_top_1200_eco,bench_latency_cycles,22
mcl_top_1200_eco,bench_lookups_per_kcycle,1000
mcl_top_1200_eco,cell_area_um2,16188.3
mcl_top_1200_eco,core_area_um2,305423
mcl_top_1200_eco,die_area_um2,310219
mcl_top_1200_eco,excepted_endpoints,916
mcl_top_1200_eco,exceptions,14
mcl_top_1200_eco,hold_slack_ns,0.008476
mcl_top_1200_eco,max_delays_ns,5.333
mcl_top_1200_eco,period_ns,0.833
mcl_top_1200_eco,power_mw,98.665
mcl_top_1200_eco,setup_slack_ns,0.030149
mcl_top_1200_eco,synth_cells,96246
mcl_top_1200_eco,timed_endpoints,59696
mcl_top_1200_eco,wire_length_um,1.40532e+06
mcl_top_eco,bench_chain_step_cycles,2
mcl_top_eco,bench_latency_cycles,22
mcl_top_eco,bench_lookups_per_kcycle,1000
mcl_top_eco,cell_area_um2,16809.7
mcl_top_eco,core_area_um2,305423
mcl_top_eco,die_area_um2,310219
mcl_top_eco,excepted_endpoints,916
mcl_top_eco,exceptions,14
mcl_top_eco,hold_slack_ns,0.010206
mcl_top_eco,max_delays_ns,5.388
mcl_top_eco,period_ns,0.888
mcl_top_eco,power_mw,91.4619
mcl_top_eco,setup_slack_ns,0.026608
mcl_top_eco,synth_cells,94462
mcl_top_eco,timed_endpoints,59696
mcl_top_eco,wire_length_um,1.47602e+06
