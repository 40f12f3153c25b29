# vperm detailed route

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
open_stage groute repair
set reports [stage_dir route]
file mkdir $reports
set block [ord::get_db_block]

global_route -congestion_report_file $reports/congestion.rpt
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
detailed_route -output_drc $reports/drc_first.rpt -droute_end_iter 64 -verbose 1

# Limits and hold on extracted wires: new and moved cells lose their nets'
# wires, and only those nets are routed again.
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
set hold_margin 10
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair on extracted wires: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)

# checks
check_antennas -report_file $reports/antenna.rpt
set violations [llength [[$block findMarkerCategory DRC] getAllMarkers]]
puts "route violations: $violations"

# timing
extract_parasitics -for_timing -ext_model_file $rules
report_checks -path_delay max -corner slow -group_path_count 20 -digits 3 > $reports/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold.rpt
report_clock_skew > $reports/skew.rpt
set summary [open $reports/summary.rpt w]
puts $summary [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary "cells [llength [$block getInsts]]"
puts $summary "drc $violations"
close $summary

save_stage route
