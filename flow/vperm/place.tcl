# vperm placement, scan stitching and repair

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage floorplan
set reports [stage_dir place]
file mkdir $reports

# Each slice's source outputs abut the next slice's inputs across a channel,
# so repair leaves those nets as they are.
set_dont_touch [get_nets -of_objects [get_pins u_slice_*/src_out_*]]

# first placement and scan chains
set placement_density 0.60
global_placement -skip_io -density $placement_density
set scan_chain_count 8
set scan_stripe_count 16
source $flow_dir/vperm/stitch.tcl

# placement
global_placement -timing_driven -density $placement_density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement

# The placement estimate misses the detours of the long wires in the strips,
# which cost the index decode 0.1 ns on the global routes, so we repair once
# more on those.
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
check_placement -verbose

# timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -fields {slew cap input_pins fanout} -digits 3 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.rpt
report_design_area > $reports/area.rpt
set summary [open $reports/summary.rpt w]
puts $summary [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary "cells [llength [[ord::get_db_block] getInsts]]"
close $summary

# congestion, and timing on the global routes
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 30 -fields {slew cap input_pins fanout} -digits 3 > $reports/paths_groute.rpt
set summary [open $reports/summary.rpt a]
puts $summary [format "groute_wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "groute_tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $summary

save_stage place
