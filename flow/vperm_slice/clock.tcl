# vperm_slice clock tree and repair behind it

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage place
set reports [stage_dir clock]
file mkdir $reports

# The tree runs on M5 and M6, whose resistance is well under the kit's
# clock estimate.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_timing -setup
repair_timing -hold -hold_margin 0.01
detailed_placement
check_placement -verbose

# timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/hold.rpt
report_clock_skew > $reports/skew.rpt
set summary [open $reports/summary.rpt w]
puts $summary [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary "cells [llength [[ord::get_db_block] getInsts]]"
close $summary

save_stage clock
