# vperm settings shared by its stages

source [file join [file dirname [file dirname [file normalize [info script]]]] lib setup.tcl]

set design vperm
set slice_master vperm_slice
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$repo_dir/build/$design"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/synth.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$repo_dir/constraints/$design.sdc"}]

# slice views
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "$repo_dir/build/$slice_master/views"}]
set slice_lef $slice_views/$slice_master.lef
set slice_lib $slice_views/${slice_master}_slow.lib

# routing
# The slices block M1 to M6, so only M7 crosses them.
set signal_layers M2-M7
set clock_layers M4-M7

proc read_slice_layout {} {
  global slice_lef
  read_layouts {}
  read_lef $slice_lef
}

# Repair behind the tree sees the slow corner with the slices' slow view and
# the fast corner with their fast view.
proc read_slice_timing {{corners one}} {
  global slice_lib slice_views slice_master
  if {$corners eq "repair"} {
    read_repair_libraries {}
    read_liberty -corner slow $slice_views/${slice_master}_slow.lib
    read_liberty -corner fast $slice_views/${slice_master}_fast.lib
  } else {
    read_libraries {}
    read_liberty $slice_lib
  }
}

proc open_stage {stage {corners one}} {
  global sdc_file
  read_slice_timing $corners
  load_stage $stage
  read_sdc $sdc_file
  read_wire_values
  set_kit_dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {[info exists ::env(TOOL_SETTINGS)]} {
    source $::env(TOOL_SETTINGS)
  }
}
