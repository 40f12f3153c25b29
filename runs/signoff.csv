name,figure,value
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
