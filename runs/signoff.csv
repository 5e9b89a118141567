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
mcl_slice,power_mw,10.3611
mcl_slice,setup_slack_ns,0.089713
mcl_slice,synth_cells,8884
mcl_slice,timed_endpoints,12172
mcl_slice,wire_length_um,70441.6
mcl_top,bench_chain_step_cycles,2
mcl_top,bench_latency_cycles,22
mcl_top,bench_lookups_per_kcycle,1000
mcl_top,cell_area_um2,16754.8
mcl_top,core_area_um2,305423
mcl_top,die_area_um2,310219
mcl_top,excepted_endpoints,382
mcl_top,exceptions,13
mcl_top,hold_slack_ns,0.008353
mcl_top,max_delays_ns,0.888
mcl_top,period_ns,0.888
mcl_top,power_mw,90.7487
mcl_top,setup_slack_ns,0.029083
mcl_top,synth_cells,94372
mcl_top,timed_endpoints,59696
mcl_top,wire_length_um,1.47114e+06
