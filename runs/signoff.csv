name,figure,value
mcl_slice,bench_chain_step_cycles,2
mcl_slice,bench_latency_cycles,22
mcl_slice,bench_lookups_per_kcycle,1000
mcl_slice,cell_area_um2,1905.46
mcl_slice,core_area_um2,7638.58
mcl_slice,die_area_um2,7924
mcl_slice,excepted_endpoints,0
mcl_slice,exceptions,2
mcl_slice,hold_slack_ns,0.008686
mcl_slice,period_ns,0.888
mcl_slice,power_mw,10.3608
mcl_slice,setup_slack_ns,0.089439
mcl_slice,synth_cells,8884
mcl_slice,timed_endpoints,12172
mcl_slice,wire_length_um,70473.5
