# vperm_slice settings shared by its stages

source [file join [file dirname [file dirname [file normalize [info script]]]] lib setup.tcl]
source $flow_dir/lib/checks.tcl

set design vperm_slice
set macro_master fakeregfile_64x64
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$repo_dir/build/$design"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/synth.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$repo_dir/constraints/$design.sdc"}]

# routing
set signal_layers M2-M6
set clock_layers M4-M6

proc open_stage {stage {corners one}} {
  global macro_master sdc_file
  if {$corners eq "repair"} {
    read_repair_libraries $macro_master
  } else {
    read_libraries $macro_master
  }
  load_stage $stage
  read_constraints $sdc_file
  read_wire_values
  set_kit_dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
