# vperm_slice placement, scan stitching and repair

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage floorplan
set reports [stage_dir place]
file mkdir $reports
check_macros $macro_master
check_supplies {VDD VSS}

# first placement, spare cells and scan chains
set placement_density 0.65
global_placement -skip_io -density $placement_density
set spare_cluster_count 18
set spare_distance_bound_um 21
source $flow_dir/lib/spares.tcl
set scan_chain_count 8
set scan_stripe_count 16
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
source $flow_dir/scan/stitch.tcl
check_constraints

# placement
global_placement -timing_driven -density $placement_density
estimate_parasitics -placement
buffer_ports -inputs
# The source outputs drive across the channel into the next slice, some of
# them from under a macro row, so they get strong buffers.
buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_R
set slew_margin 10
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
improve_placement

# checks
check_placement -verbose
check_macros $macro_master
check_supplies {VDD VSS}
check_constraints

# timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.rpt
report_design_area > $reports/area.rpt
set summary [open $reports/summary.rpt w]
puts $summary [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary "cells [llength [[ord::get_db_block] getInsts]]"
close $summary

# congestion
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt

save_stage place
