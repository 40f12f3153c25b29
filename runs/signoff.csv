name,figure,value
vperm,bench_boundary_latency_cycles,8
vperm,bench_equal_length_bits_per_cycle,485
vperm,bench_latency_cycles,8
vperm,bench_load_cycles,64
vperm,bench_result_bits_per_cycle,512
vperm,cell_area_um2,3139.39
vperm,core_area_um2,91994.8
vperm,die_area_um2,91994.8
vperm,excepted_endpoints,812
vperm,exceptions,10
vperm,hold_slack_ns,0.015884
vperm,max_delays_ns,1
vperm,period_ns,1.111
vperm,power_mw,889.751
vperm,setup_slack_ns,0.023358
vperm,synth_cells,12631
vperm,timed_endpoints,25036
vperm,wire_length_um,531675
vperm_slice,bench_boundary_latency_cycles,8
vperm_slice,bench_equal_length_bits_per_cycle,485
vperm_slice,bench_latency_cycles,8
vperm_slice,bench_load_cycles,64
vperm_slice,bench_result_bits_per_cycle,512
vperm_slice,cell_area_um2,3063.23
vperm_slice,core_area_um2,8084.2
vperm_slice,die_area_um2,8137.04
vperm_slice,excepted_endpoints,0
vperm_slice,exceptions,2
vperm_slice,hold_slack_ns,0.010368
vperm_slice,period_ns,1.111
vperm_slice,power_mw,109.716
vperm_slice,setup_slack_ns,0.177838
vperm_slice,synth_cells,15190
vperm_slice,timed_endpoints,16520
vperm_slice,wire_length_um,256055
