name,figure,value
vperm,bench_boundary_latency_cycles,8
vperm,bench_equal_length_bits_per_cycle,485
vperm,bench_latency_cycles,8
vperm,bench_load_cycles,64
vperm,bench_result_bits_per_cycle,512
vperm,cell_area_um2,3023.28
vperm,core_area_um2,91994.8
vperm,die_area_um2,91994.8
vperm,excepted_endpoints,828
vperm,exceptions,10
vperm,hold_slack_ns,0.011731
vperm,max_delays_ns,1
vperm,period_ns,1.111
vperm,power_mw,694.091
vperm,setup_slack_ns,0.011802
vperm,synth_cells,12596
vperm,timed_endpoints,25126
vperm,wire_length_um,460012
vperm_final,bench_boundary_latency_cycles,8
vperm_final,bench_equal_length_bits_per_cycle,485
vperm_final,bench_generated_gather_bits_per_cycle,512
vperm_final,bench_generated_latency_cycles,9
vperm_final,bench_generated_result_bits_per_cycle,512
vperm_final,bench_latency_cycles,8
vperm_final,bench_load_cycles,64
vperm_final,bench_result_bits_per_cycle,512
vperm_final,cell_area_um2,2933.58
vperm_final,core_area_um2,91994.8
vperm_final,die_area_um2,91994.8
vperm_final,excepted_endpoints,860
vperm_final,exceptions,10
vperm_final,hold_slack_ns,0.008286
vperm_final,max_delays_ns,1
vperm_final,period_ns,1.111
vperm_final,power_mw,696.94
vperm_final,setup_slack_ns,0.017987
vperm_final,synth_cells,12612
vperm_final,timed_endpoints,25182
vperm_final,wire_length_um,466288
vperm_metal,bench_boundary_latency_cycles,8
vperm_metal,bench_equal_length_bits_per_cycle,485
vperm_metal,bench_latency_cycles,8
vperm_metal,bench_load_cycles,64
vperm_metal,bench_result_bits_per_cycle,512
vperm_metal,cell_area_um2,3023.28
vperm_metal,core_area_um2,91994.8
vperm_metal,die_area_um2,91994.8
vperm_metal,excepted_endpoints,860
vperm_metal,exceptions,10
vperm_metal,hold_slack_ns,0.011882
vperm_metal,max_delays_ns,1
vperm_metal,period_ns,1.111
vperm_metal,power_mw,694.095
vperm_metal,setup_slack_ns,-0.048905
vperm_metal,synth_cells,12603
vperm_metal,timed_endpoints,25142
vperm_metal,wire_length_um,466277
vperm_slice,bench_boundary_latency_cycles,8
vperm_slice,bench_equal_length_bits_per_cycle,485
vperm_slice,bench_latency_cycles,8
vperm_slice,bench_load_cycles,64
vperm_slice,bench_result_bits_per_cycle,512
vperm_slice,cell_area_um2,2905.31
vperm_slice,core_area_um2,8084.2
vperm_slice,die_area_um2,8137.04
vperm_slice,excepted_endpoints,0
vperm_slice,exceptions,2
vperm_slice,hold_slack_ns,0.014392
vperm_slice,period_ns,1.111
vperm_slice,power_mw,85.4066
vperm_slice,setup_slack_ns,0.071318
vperm_slice,synth_cells,15190
vperm_slice,timed_endpoints,16592
vperm_slice,wire_length_um,257227
vperm_slice_final,bench_boundary_latency_cycles,8
vperm_slice_final,bench_equal_length_bits_per_cycle,485
vperm_slice_final,bench_generated_gather_bits_per_cycle,512
vperm_slice_final,bench_generated_latency_cycles,9
vperm_slice_final,bench_generated_result_bits_per_cycle,512
vperm_slice_final,bench_latency_cycles,8
vperm_slice_final,bench_load_cycles,64
vperm_slice_final,bench_result_bits_per_cycle,512
vperm_slice_final,cell_area_um2,3130.78
vperm_slice_final,core_area_um2,8084.2
vperm_slice_final,die_area_um2,8137.04
vperm_slice_final,excepted_endpoints,0
vperm_slice_final,exceptions,2
vperm_slice_final,hold_slack_ns,0.014033
vperm_slice_final,period_ns,1.111
vperm_slice_final,power_mw,85.7571
vperm_slice_final,setup_slack_ns,0.060881
vperm_slice_final,synth_cells,16233
vperm_slice_final,timed_endpoints,16912
vperm_slice_final,wire_length_um,266537
