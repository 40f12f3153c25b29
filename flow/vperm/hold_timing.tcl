# vperm timing of one stage at one corner on sign-off's parasitics

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# The corner's own libraries and the slices' view of the same corner, so
# that the port budgets' reference register is the one that sign-off picks.
set slice_lib $slice_views/${slice_master}_[dict get {SS slow FF fast} $corner].lib
set ::clock_tree_built 1
open_stage $::env(TIMED_STAGE)
read_spef $::env(PARASITICS)/$corner.spef
set reports [stage_dir hold]
file mkdir $reports
set label $::env(LABEL)
set figures [open $reports/$label.$corner.txt w]
puts $figures "stage $::env(TIMED_STAGE)"

# setup and limits at SS, in the functional mode as sign-off times it
if {$corner eq "SS"} {
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/$label.setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$label.limits.rpt
  puts $figures [format "setup_ps %.3f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    puts $figures [format "setup_miss %.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }

  # Setup slack of every input pin, which the hold repair keeps its delay
  # cells within. Names go last on a line, since some hold spaces and
  # backslashes.
  set pins [open $reports/$label.setup_pins.txt w]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    puts $pins "[get_property $pin slack_max] [get_full_name $pin]"
  }
  close $pins
}

# hold at FF in both modes: scan_en stays free for the shift paths
if {$corner eq "FF"} {
  set hold_margin 10
  report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/$label.hold.rpt
  puts $figures "hold_margin_ps $hold_margin"
  puts $figures [format "hold_ps %.3f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    puts $figures [format "hold_below %.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $figures
