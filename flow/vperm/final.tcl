# vperm fill, last checks and the final database

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/checks.tcl

set ::clock_tree_built 1
open_stage route repair
set reports [stage_dir final]
file mkdir $reports
set block [ord::get_db_block]

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# checks
check_placement -verbose
check_supplies {VDD VSS}
set antennas [check_antennas -report_file $reports/antenna.rpt]
detailed_route -check_only -output_drc $reports/drc.rpt
set violations [llength [[$block findMarkerCategory DRC] getAllMarkers]]

# The database and the DEF come before extraction, which drops the router's
# patches.
save_stage final
write_def [stage_dir final]/final.def

# timing
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -corner slow -group_path_count 20 -digits 3 > $reports/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > $reports/hold_slow.rpt
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
set summary [open $reports/summary.rpt w]
puts $summary [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary "cells [llength [$block getInsts]]"
puts $summary "drc $violations"
puts $summary "antennas $antennas"
close $summary
