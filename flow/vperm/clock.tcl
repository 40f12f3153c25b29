# vperm clock trees and repair behind them

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set reports [stage_dir clock]
file mkdir $reports

# The slices' clk pins are sinks with the insertion delay of the slow view
# that the session links (max_clock_tree_path), so the tree reaches them that
# much ahead of the top's registers. That table holds the slice's latest
# register; port budgets and flat timing take the mean over all registers.
# The tree therefore reads a copy of the slow view whose max_clock_tree_path
# tables are moved so that their first entry is the slice's mean arrival at
# SS (views/vperm_slice_slow.arrival). Only the tree builder reads that
# table; the top's timing checks use the view's arcs, which the copy keeps.
proc slice_clock_view {source arrival_file target} {
  set handle [open $arrival_file]
  set fields [split [string trim [read $handle]]]
  close $handle
  if {[llength $fields] != 3 || [lindex $fields 0] ne "clk" || ![string is double -strict [lindex $fields 1]]} {
    error "clock.tcl: unreadable arrival file $arrival_file: $fields"
  }
  set mean [lindex $fields 1]
  set handle [open $source]
  set text [read $handle]
  close $handle
  # the one max_clock_tree_path group: its rise table, then its fall table
  set at [string first "timing_type : max_clock_tree_path;" $text]
  if {$at < 0 || [string first "timing_type : max_clock_tree_path;" $text [expr {$at + 1}]] >= 0} {
    error "clock.tcl: $source has no single max_clock_tree_path group"
  }
  set spans {}
  foreach table {cell_rise cell_fall} {
    if {![regexp -start $at -indices "$table\\(\\w+\\)\[^v\]*values\\(\"(\[^\"\]*)\"\\)" $text -> span]} {
      error "clock.tcl: no $table table in the max_clock_tree_path group of $source"
    }
    lappend spans $span
  }
  lassign $spans rise fall
  set rise_values [split [string range $text {*}$rise] ,]
  set shift [expr {$mean - [lindex $rise_values 0]}]
  foreach span [list $fall $rise] {
    set moved [lmap value [split [string range $text {*}$span] ,] { format %.3f [expr {$value + $shift}] }]
    set text [string replace $text {*}$span [join $moved ,]]
  }
  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
  puts [format "slice clock tree path: %.3f ps, moved by %.3f ps to the mean arrival" [lindex $rise_values 0] $shift]
  return $shift
}
set clock_view $reports/${slice_master}_slow_clock.lib
set clock_shift [slice_clock_view $slice_views/${slice_master}_slow.lib \
  $slice_views/${slice_master}_slow.arrival $clock_view]

# The session of open_stage place repair, with that copy as the slow view.
read_repair_libraries {}
read_liberty -corner slow $clock_view
read_liberty -corner fast $slice_views/${slice_master}_fast.lib
load_stage place
read_sdc $sdc_file
read_wire_values
set_kit_dont_use
set_routing_layers -signal $::signal_layers -clock $::clock_layers
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}
set block [ord::get_db_block]

# The tree runs on M5 and above, whose resistance is well under the kit's
# clock estimate.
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
