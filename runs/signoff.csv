name,figure,value
ecmp_slice,bench_max_latency_cycles,9
ecmp_slice,bench_results_per_kcycle,875
ecmp_slice,cell_area_um2,9274.29
ecmp_slice,core_area_um2,18374.3
ecmp_slice,die_area_um2,18533.5
ecmp_slice,excepted_endpoints,64
ecmp_slice,exceptions,7
ecmp_slice,hold_slack_ns,0.012427
ecmp_slice,multicycles,25
ecmp_slice,period_ns,0.727
ecmp_slice,power_mw,127.996
ecmp_slice,setup_slack_ns,0.019937
ecmp_slice,synth_cells,44839
ecmp_slice,timed_endpoints,84512
ecmp_slice,wire_length_um,454420
