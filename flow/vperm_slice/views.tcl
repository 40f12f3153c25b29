# vperm_slice abstract and timing views for the top

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set view $::env(VIEW)
set source_stage $::env(VIEW_STAGE)
set views [stage_dir views]
file mkdir $views

# The top's clock driver would count into every arc of the model, so the
# views see no port drivers. Behind the tree the port budgets follow it.
set ::no_port_drivers 1
set ::clock_tree_built [expr {$source_stage ne "place"}]
open_stage $source_stage

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# parasitics
if {$source_stage in {route final}} {
  read_extracted_wires $views/${design}_$view.spef
} else {
  estimate_parasitics -placement
}

report_checks -path_delay min_max -digits 3 > $views/${design}_$view.rpt
write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
