# vperm global route and repair on routed wires

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
open_stage clock repair
set reports [stage_dir groute]
file mkdir $reports
set block [ord::get_db_block]

# Both routes may leave a few edges over. With 0.576 um M7 straps the only
# overflow was one track at a time in the gcells that straddle column 0's
# west edge, where source nets reach the slices' pins (at most 4 edges);
# detailed routing reaches those pins, and the router's check afterwards
# judges the result.
global_route -congestion_report_file $reports/congestion.rpt -verbose -allow_congestion

# repair
estimate_parasitics -global_routing
set slew_margin 10
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set hold_margin 10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# An incremental route after these repairs reported thousands of tracks of
# overflow and no end result, so we route the repaired design whole.
global_route -congestion_report_file $reports/congestion_repair.rpt -verbose -allow_congestion

# timing
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -digits 3 > $reports/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold.rpt
report_clock_skew > $reports/skew.rpt
set summary [open $reports/summary.rpt w]
puts $summary [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary "cells [llength [$block getInsts]]"
close $summary

save_stage groute
