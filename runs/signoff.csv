name,figure,value
ecmp_slice,bench_max_latency_cycles,9
ecmp_slice,bench_results_per_kcycle,875
ecmp_slice,cell_area_um2,9172.44
ecmp_slice,core_area_um2,18387.2
ecmp_slice,die_area_um2,18546.5
ecmp_slice,excepted_endpoints,64
ecmp_slice,exceptions,7
ecmp_slice,hold_slack_ns,0.008531
ecmp_slice,multicycles,25
ecmp_slice,period_ns,0.727
ecmp_slice,power_mw,128.329
ecmp_slice,setup_slack_ns,0.019981
ecmp_slice,synth_cells,44837
ecmp_slice,timed_endpoints,84512
ecmp_slice,wire_length_um,441664
ecmp_top,bench_max_latency_cycles,9
ecmp_top,bench_mbist_cycles,2581
ecmp_top,bench_results_per_kcycle,875
ecmp_top,cell_area_um2,6737.18
ecmp_top,core_area_um2,143470
ecmp_top,die_area_um2,143470
ecmp_top,excepted_endpoints,968
ecmp_top,exceptions,17
ecmp_top,hold_slack_ns,0.00828
ecmp_top,max_delays_ns,12.727
ecmp_top,multicycles,37
ecmp_top,period_ns,0.727
ecmp_top,power_mw,789.427
ecmp_top,setup_slack_ns,0.011262
ecmp_top,synth_cells,26399
ecmp_top,timed_endpoints,53792
ecmp_top,wire_length_um,718269
