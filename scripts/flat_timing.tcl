# Flat timing of vperm with its eight slices, one mode a session

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

# inputs
set inputs {TOP_NETLIST SLICE_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST SLICE_SPEF_SLOW SLICE_SPEF_FAST}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
}

# libraries, SS for setup and hold, FF for hold
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# netlists
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vperm
set slices [get_cells -filter "ref_name == vperm_slice" *]
if {[llength $slices] != 8} {
  fail "[llength $slices] slice instances in the top netlist"
}

# parasitics, each slice's by its instance path
foreach corner {slow fast} {
  set suffix [string toupper $corner]
  read_spef -corner $corner $::env(TOP_SPEF_$suffix)
  foreach slice $slices {
    read_spef -corner $corner -path [get_full_name $slice] $::env(SLICE_SPEF_$suffix)
  }
}

# constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/vperm.sdc
set_propagated_clock [all_clocks]

# annotation
# A driver whose net has no load has no wire to extract (tie cells, unused
# carry outputs, unused inputs), so only loaded nets count.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet -of_objects [get_ports -quiet $name]]}]
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded 0
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set listing 1
  } elseif {[regexp {^Found} $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    if {[has_load [string trim $line]]} {
      lappend unannotated [string trim $line]
    } else {
      incr unloaded
    }
  } elseif {[regexp {^Found (\d+) partially} $line -> count] && $count > 0} {
    lappend unannotated "$count partially annotated"
  }
}

# worst slack per corner, over all path groups
proc worst_slack {path_delay corner} {
  sta::with_output_to_variable paths {
    report_checks -path_delay $path_delay -corner $corner -group_path_count 1 -digits 3
  }
  set worst ""
  foreach line [split $paths "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set report [open $out_dir/flat_$mode.rpt w]
puts $report $annotation
set failures {}
set results {}
foreach {path_delay corner check} {max slow setup min slow hold min fast hold} {
  set slack [worst_slack $path_delay $corner]
  report_checks -path_delay $path_delay -corner $corner -group_path_count 10 -digits 3 \
    > $out_dir/flat_${mode}_${check}_$corner.rpt
  if {$slack eq ""} {
    lappend failures "$check $corner: no path"
    set slack nan
  } elseif {$slack < 0} {
    lappend failures "$check $corner: slack $slack ps"
  }
  lappend results $check $corner $slack
  puts $report "$check $mode $corner $slack"
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded drivers without parasitics, such as [lindex $unannotated 0]"
}

# the levels' own figures, where their sign-off reports exist
proc level_figure {level key} {
  global repo_dir
  set path $repo_dir/build/signoff/$level/report.json
  if {![file readable $path]} {
    return "-"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
    return "-"
  }
  return [format %.1f [expr {$value * 1000}]]
}

puts [format "%-6s %-5s %-5s %10s %12s %12s" check mode corner flat_ps vperm_slice vperm]
foreach {check corner slack} $results {
  set key ${check}_slack_${mode}_${corner}_ns
  puts [format "%-6s %-5s %-5s %10s %12s %12s" $check $mode $corner $slack \
    [level_figure vperm_slice $key] [level_figure vperm $key]]
}
puts "drivers without parasitics: [llength $unannotated] loaded, $unloaded without load"
puts $report "unannotated [llength $unannotated] loaded, $unloaded without load: $unannotated"
close $report

if {[llength $failures]} {
  fail "mode $mode: [join $failures {, }]"
}
puts "FLAT PASS: mode $mode"
