run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
slice_place_first,place,0.037,0.000,-0.006,0,,2025
slice_clock_first,clock,-0.005,-0.020,-0.185,,,
