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

# The slice's wires stop 23 nm past its north and south edges, and its
# abstract blocks M1 to M6 that far out, over the outer ends of its M5 pins.
# No wire could reach those pins then, so the layout reads a copy whose
# obstructions on M3 to M6 end at the edges.
proc read_slice_layout {} {
  global slice_lef build_dir
  read_layouts {}
  set file [open $slice_lef]
  set text [read $file]
  close $file
  regexp {SIZE\s+\S+\s+BY\s+(\S+)} $text -> height
  set lines {}
  set in_obstruction 0
  set layer ""
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {$in_obstruction && $layer in {M3 M4 M5 M6} &&
              [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x1 y1 x2 y2]} {
      set line "$head$x1 [expr {max($y1, 0)}] $x2 [expr {min($y2, $height)}] ;"
    }
    lappend lines $line
  }
  file mkdir $build_dir/slice_view
  set copy $build_dir/slice_view/[file tail $slice_lef]
  set file [open $copy w]
  puts -nonewline $file [join $lines \n]
  close $file
  read_lef $copy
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
