run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
slice_place_first,place,0.037,0.000,-0.006,0,,2025
slice_clock_first,clock,-0.005,-0.020,-0.185,,,
slice_place_iq24,place,0.044,0.000,0.008,,,2718
slice_clock_macro_buffers,clock,0.071,0.000,0.010,,,2922
slice_route_first,groute,0.096,0.000,0.010,0,,3020
slice_route_first,route,0.093,0.000,0.011,,0,3029
slice_route_first,final,0.093,0.000,0.011,,0,3029
slice_signoff_first,signoff,0.120,0.000,0.010,,0,3029
top_place_first,place,-0.027,-0.050,0.008,16,,3024
top_place_first,groute,0.017,0.000,,16,,3024
top_route_first,place,-0.042,-0.101,0.010,,,2791
top_route_first,clock,-0.122,-0.520,0.010,,,2965
top_route_first,groute,-0.107,-0.888,0.005,0,,3104
top_route_first,route,-0.065,-0.335,0.012,,0,3148
top_route_first,final,-0.065,-0.335,0.012,,0,3148
top_route_second,place,-0.051,-0.212,0.014,,,2944
top_route_second,clock,-0.167,-3.265,0.010,,,3015
top_route_second,groute,-0.178,-2.929,-0.003,0,,3169
top_route_second,route,-0.110,-1.894,0.014,,0,3226
top_route_second,final,-0.110,-1.894,0.014,,0,3226
top_route_second,eco,0.009,0.000,0.014,,0,3227
slice_route_second,place,0.040,0.000,0.008,,,2861
slice_route_second,clock,0.154,0.000,0.010,,,
slice_route_second,groute,0.126,0.000,0.011,0,,
slice_route_second,route,0.144,0.000,0.011,,0,
slice_route_second,final,0.144,0.000,0.011,,0,3063
slice_route_second,signoff,0.178,0.000,0.010,,0,3063
slice_signoff_second,signoff,0.178,0.000,0.010,,0,3063
slice_hold_budgets,final,0.149,0.000,0.010,,0,2982
slice_hold_budgets,signoff,0.177,0.000,0.009,,0,2982
top_route_fourth,groute,,,,0,,
top_route_fourth,eco,0.011,0.000,0.007,,0,3093
top_route_fourth,signoff,0.016,0.000,0.005,,0,3093
final_layout_first,slice_final,0.006,0.000,0.011,,0,3139
final_layout_first,slice_signoff,0.021,0.000,0.010,,0,3139
final_layout_first,top_eco,0.023,0.000,0.013,,0,
top_clock_mean_arrival,top_clock,-0.051,-0.194,-0.067,,,
top_clock_mean_arrival,top_groute,-0.057,-1.116,-0.004,0,,
top_clock_mean_arrival,top_route,0.001,0.000,0.010,,0,
top_clock_mean_arrival,top_eco,0.017,0.000,0.010,,0,
top_clock_mean_arrival,top_signoff,0.032,0.000,0.011,,0,3313
top_clock_mean_arrival,final_top_clock,-0.085,-0.309,0.010,,,
top_clock_mean_arrival,final_top_groute,-0.091,-1.256,0.011,0,,
top_clock_mean_arrival,final_top_route,-0.019,-0.035,0.007,,0,
top_clock_mean_arrival,final_top_eco,0.015,0.000,0.012,,0,
top_clock_mean_arrival,final_top_signoff,0.015,0.000,0.013,,0,3325
hold_recovery_slice_first,slice_route,0.072,0.000,0.012,,0,
hold_recovery_slice_first,final_slice_route,0.038,0.000,0.010,,0,
hold_recovery_slice_second,slice_route,0.096,0.000,0.013,,0,
hold_recovery_slice_second,final_slice_route,0.039,0.000,0.011,,0,
hold_recovery_slice_second,slice_signoff,0.106,0.000,0.012,,0,2842
hold_recovery_slice_second,final_slice_signoff,0.054,0.000,0.006,,0,3040
hold_recovery_slice_unevened,slice_clock,0.166,0.000,0.010,,,
hold_recovery_top_first,final_top_eco,0.105,0.000,0.016,,0,
hold_recovery_top_second,top_eco,0.088,0.000,0.013,,0,
hold_recovery_top_second,final_top_eco,0.108,0.000,0.014,,0,
hold_recovery_top_third,top_eco,0.045,0.000,0.012,,0,
release_1_1,slice_signoff,0.106,0.000,0.012,,0,2842
release_1_1,top_signoff,0.089,0.000,0.011,,0,2903
release_1_1,final_slice_signoff,0.054,0.000,0.006,,0,3040
release_1_1,final_top_signoff,0.109,0.000,0.008,,0,2933
spare_cells,slice_route,0.063,0.000,0.015,,0,
spare_cells,top_eco,0.035,0.000,0.012,,0,
spare_cells,final_slice_route,0.048,0.000,0.014,,0,
spare_cells,final_top_eco,0.085,0.000,0.010,,0,
metal_eco_test,metal_route,,,,0,0,2903
top_hold_stage,top_hold,0.042,0.000,0.010,,0,
top_hold_stage,final_top_hold,0.072,0.000,0.010,,0,
release_1_2,slice_signoff,0.071,0.000,0.014,,0,2905
release_1_2,top_signoff,0.055,0.000,0.005,,0,3067
release_1_2,metal_signoff,-0.133,-0.254,0.005,,0,3067
release_1_2,final_slice_signoff,0.061,0.000,0.014,,0,3131
release_1_2,final_top_signoff,0.072,0.000,0.011,,0,2980
release_1_2_rebuild,slice_signoff,0.071,0.000,0.014,,0,2905
release_1_2_rebuild,top_signoff,0.055,0.000,0.005,,0,3067
release_1_2_rebuild,metal_signoff,-0.133,-0.254,0.005,,0,3067
release_1_2_rebuild,final_slice_signoff,0.061,0.000,0.014,,0,3131
release_1_2_rebuild,final_top_signoff,0.072,0.000,0.011,,0,2980
register_port_reset,slice_signoff,0.071,0.000,0.014,,0,2905
register_port_reset,top_signoff,0.012,0.000,0.012,,0,3023
register_port_reset,metal_signoff,-0.623,-4.109,0.012,,0,3023
register_port_reset,final_slice_signoff,0.061,0.000,0.014,,0,3131
register_port_reset,final_top_signoff,0.018,0.000,0.008,,0,2934
register_port_reset_clean,slice_signoff,0.071,0.000,0.014,,0,2905
register_port_reset_clean,top_signoff,0.012,0.000,0.012,,0,3023
register_port_reset_clean,metal_signoff,-0.623,-4.109,0.012,,0,3023
register_port_reset_clean,final_slice_signoff,0.061,0.000,0.014,,0,3131
register_port_reset_clean,final_top_signoff,0.018,0.000,0.008,,0,2934
metal_change_new_base_c,metal_signoff,0.013,0.000,0.012,,0,3023
metal_change_new_base_h,metal_signoff,-0.049,-0.049,0.012,,0,3023
