# Hold buffers of a routed level by path group (not a check; it measures
# where hold repair spent its buffers).
#
# Every cell put in for hold counts: hold repair's buffers (hold<N>) and the
# top's delay cells on its west inputs (hold_delay<N>). The endpoints of the
# hold paths through each cell are found at FF and SS, and each of them is
# timed twice on placement estimates, with all those cells in and with them
# all removed: hold at FF and SS (the slack that repair started from) and
# setup at SS. A cell belongs to the group of the endpoint that it reaches
# with the least hold slack without the cells; the path's startpoint and
# endpoint name the group. The constraints are the layout mode's, which
# repair sees: scan_en free, so the scan hops are timed at the functional
# period.
#
# Environment: LEVEL (vperm_slice or vperm), STAGE (the database to read),
# OUT (a folder for groups.txt and endpoints.csv).

set level $::env(LEVEL)
set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/$level/setup.tcl
set ::clock_tree_built 1
open_stage $::env(STAGE) repair
set out $::env(OUT)
file mkdir $out
estimate_parasitics -placement

proc group_of {level start end} {
  if {$level eq "vperm_slice"} {
    if {[regexp {u_macro/(wdata|waddr|wen|raddr|ren|wmask)_in} $end]} {
      return "register file inputs"
    }
    if {[regexp {/SI$} $end] || [regexp {^scan_out} $end] || [regexp {^scan_in} $start]} {
      return "scan hops"
    }
    if {[regexp {^src_in} $start]} {
      return "source inputs"
    }
    if {[regexp {^[a-z_]+(\[\d+\])?$} $start] && ![regexp / $start]} {
      return "north inputs"
    }
    if {[regexp {^[a-z_]+(\[\d+\])?$} $end] && ![regexp / $end]} {
      return "outputs"
    }
    return "inside the slice"
  }
  if {[regexp {/SI$} $end] || [regexp {^u_slice_\d+/scan_in} $end] || [regexp {^scan_out} $end]} {
    return "scan hops"
  }
  if {[regexp {^(src_|idx_)} $start]} {
    return "west inputs to port registers"
  }
  if {[regexp {^u_slice_\d+/} $start]} {
    return "slice outputs to the top"
  }
  if {[regexp {^u_slice_\d+/} $end]} {
    return "top registers to slice inputs"
  }
  if {[regexp {u_index_input\.port_} $start] && [regexp {u_index_input\.deal_} $end]} {
    return "index port registers to deal registers"
  }
  if {![regexp / $start]} {
    return "other inputs"
  }
  if {![regexp / $end]} {
    return "top outputs"
  }
  return "other top paths"
}

proc object_name {object} {
  return [get_full_name $object]
}

proc endpoint_object {name} {
  if {[regexp / $name]} {
    return [get_pins $name]
  }
  return [get_ports $name]
}

proc slack_at {name delay corner} {
  set paths [find_timing_paths -to [endpoint_object $name] -path_delay $delay -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# the buffers and the endpoints of the hold paths through each
set holds {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold(_delay)?\d+$} [$inst getName]]} {
    lappend holds [$inst getName]
  }
}
if {![llength $holds]} {
  error "hold_groups.tcl: no hold buffers in $level $::env(STAGE)"
}
set reached [dict create]
set master_of [dict create]
set starts [dict create]
set untimed 0
foreach name $holds {
  set ends {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner \
        -group_path_count 16 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end [object_name [get_property $path endpoint]]
      if {![dict exists $starts $end]} {
        dict set starts $end [object_name [get_property $path startpoint]]
      }
      lappend ends $end
    }
  }
  if {![llength $ends]} {
    incr untimed
  }
  dict set reached $name [lsort -unique $ends]
  dict set master_of $name [get_property [get_cells $name] ref_name]
}

# every endpoint with the buffers in, then without them
set with [dict create]
dict for {end start} $starts {
  dict set with $end [list [slack_at $end min fast] [slack_at $end max slow] [slack_at $end min slow]]
}
# the delay cells, the nets between slices and the port buffers are
# dont_touch in the layout
unset_dont_touch [get_cells $holds]
set hold_nets [get_nets -of_objects [get_pins -of_objects [get_cells $holds]]]
unset_dont_touch $hold_nets
unset_dont_touch [get_cells -of_objects [get_pins -of_objects $hold_nets]]
remove_buffers {*}[get_cells $holds]
# Those that the command keeps (before a port buffer) go by hand: their
# output net's loads move to their input net.
set block [ord::get_db_block]
set by_hand 0
foreach name $holds {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$input getBTerms]] && [llength [$output getBTerms]]} {
    error "hold_groups.tcl: $name joins two ports"
  }
  lassign [expr {[llength [$output getBTerms]] ? [list $output $input] : [list $input $output]}] kept gone
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm [$gone getITerms] {
    $iterm disconnect
    $iterm connect $kept
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gone
  incr by_hand
}
puts "hold cells removed by hand: $by_hand"
estimate_parasitics -placement
set without [dict create]
dict for {end start} $starts {
  dict set without $end [list [slack_at $end min fast] [slack_at $end max slow] [slack_at $end min slow]]
}

# A buffer belongs to the group of the endpoint that it reaches with the
# least hold slack without the buffers, at FF or SS.
set endpoints [dict create]
set buffers [dict create]
set masters [dict create]
foreach name $holds {
  set worst ""
  set chosen ""
  foreach end [dict get $reached $name] {
    lassign [dict get $without $end] hold_ff setup_ss hold_ss
    set slack [expr {min($hold_ff eq "" ? 1e9 : $hold_ff, $hold_ss eq "" ? 1e9 : $hold_ss)}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set chosen $end
    }
  }
  if {$chosen eq ""} {
    set group "no timed path"
  } else {
    set group [group_of $level [dict get $starts $chosen] $chosen]
    dict set endpoints $chosen $group
  }
  dict incr buffers $group
  set master [dict get $master_of $name]
  dict set masters $group $master [expr {[dict exists $masters $group $master] ? [dict get $masters $group $master] + 1 : 1}]
}
set unplaced $untimed

# report
proc stats {values} {
  set values [lsort -real [lmap v $values {if {$v eq ""} continue; set v}]]
  if {![llength $values]} {
    return [list - -]
  }
  return [list [format %.1f [lindex $values 0]] [format %.1f [lindex $values [expr {[llength $values] / 2}]]]]
}
set csv [open $out/endpoints.csv w]
puts $csv "endpoint,group,hold_ff_with_ps,setup_ss_with_ps,hold_ss_with_ps,hold_ff_without_ps,setup_ss_without_ps,hold_ss_without_ps"
dict for {end group} $endpoints {
  puts $csv [join [list $end "\"$group\"" {*}[dict get $with $end] {*}[dict get $without $end]] ,]
}
close $csv
set report [open $out/groups.txt w]
puts $report "hold buffers of $level ($::env(STAGE)): [llength $holds], grouped by [dict size $endpoints] endpoints"
puts $report "slack in ps on placement estimates, layout mode; worst and median over the group's endpoints"
puts $report [format "%-40s %7s %6s %17s %17s %17s %17s  %s" group buffers ends "hold FF without" "hold FF with" "hold SS without" "setup SS without" cells]
foreach group [lsort [dict keys $buffers]] {
  set ends [dict keys [dict filter $endpoints value $group]]
  set hold_without [lmap e $ends {lindex [dict get $without $e] 0}]
  set hold_with [lmap e $ends {lindex [dict get $with $e] 0}]
  set setup_without [lmap e $ends {lindex [dict get $without $e] 1}]
  set hold_ss_without [lmap e $ends {lindex [dict get $without $e] 2}]
  set cells [join [lmap {m n} [dict get $masters $group] {string cat [string map {_ASAP7_75t ""} $m] :$n}] " "]
  puts $report [format "%-40s %7d %6d %8s %8s %8s %8s %8s %8s %8s %8s  %s" $group [dict get $buffers $group] [llength $ends] \
    {*}[stats $hold_without] {*}[stats $hold_with] {*}[stats $hold_ss_without] {*}[stats $setup_without] $cells]
}
close $report
puts [exec cat $out/groups.txt]
if {$unplaced} {
  error "hold_groups.tcl: $unplaced hold buffers on no timed path"
}
