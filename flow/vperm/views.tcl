# vperm hand-off views: the abstract, and for one corner a timing model,
# the parasitics, the netlist and the functional constraints

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set view $::env(VIEW)
set source_stage $::env(VIEW_STAGE)
set views [stage_dir views]
file mkdir $views

# Each corner's view is written in a session of its own, with that corner's
# libraries and the slices' view of the same corner.
if {$view ne "lef"} {
  set slice_lib $slice_views/${slice_master}_$view.lib
}
set ::no_port_drivers 1
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
open_stage $source_stage

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  write_sdc -no_timestamp $views/$design.sdc
  exit
}

read_extracted_wires $views/${design}_$view.spef
report_checks -path_delay min_max -digits 3 > $views/${design}_$view.rpt
write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
