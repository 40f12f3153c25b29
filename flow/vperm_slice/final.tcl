# vperm_slice fill, last checks and the final database

source [file join [file dirname [file normalize [info script]]] setup.tcl]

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
check_macros $macro_master
check_supplies {VDD VSS}
set antennas [check_antennas -report_file $reports/antenna.rpt]
drt::check_drc -output_file $reports/drc.rpt
set violations [llength [[$block findMarkerCategory DRC] getAllMarkers]]

# The extraction drops the router's patches, so the stage is saved first.
save_stage final
write_def [stage_dir final]/final.def

# timing
read_extracted_wires $reports/$design.spef
report_checks -path_delay max -corner slow -group_path_count 20 -digits 3 > $reports/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > $reports/hold_slow.rpt
report_clock_skew > $reports/skew.rpt
set summary [open $reports/summary.rpt w]
puts $summary [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary "cells [llength [$block getInsts]]"
puts $summary "drc $violations"
puts $summary "antennas $antennas"
close $summary
