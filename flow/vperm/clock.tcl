# vperm clock trees and repair behind them

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage place repair
set reports [stage_dir clock]
file mkdir $reports
set block [ord::get_db_block]

# The slices' clk pins are sinks with the insertion delay of their views
# (max_clock_tree_path), so the tree reaches them that much ahead of the
# top's registers. The tree runs on M5 and above, whose resistance is well
# under the kit's clock estimate.
set_wire_rc -clock -layer M5
set clock_skew_limit 30
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -max_skew $clock_skew_limit
detailed_placement
repair_clock_tree -max_skew $clock_skew_limit

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew > $reports/skew_tree.rpt
report_clock_skew -include_internal_latency > $reports/skew_tree_slices.rpt

# repair
set hold_margin 10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# timing
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -digits 3 > $reports/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > $reports/hold_slow.rpt
report_clock_skew > $reports/skew.rpt
report_clock_skew -include_internal_latency > $reports/skew_slices.rpt
report_clock_latency > $reports/latency.rpt
set summary [open $reports/summary.rpt w]
puts $summary [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary "cells [llength [$block getInsts]]"
close $summary

save_stage clock
