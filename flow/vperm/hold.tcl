# vperm hold repair at FF alone, after the ECO

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/checks.tcl

# The ECO times both corners in one session, where the port budgets'
# reference register is the one nearest the mean arrival over both, while
# sign-off times FF alone and picks the one nearest the FF mean. Hold that
# the ECO left at its margin can then miss at sign-off, so this stage times
# FF alone on sign-off's FF parasitics of the ECO's DEF.
set corner FF
set slice_lib $slice_views/${slice_master}_fast.lib
set ::clock_tree_built 1
open_stage eco
read_spef $::env(PARASITICS)/FF.spef
set reports [stage_dir hold]
file mkdir $reports
set block [ord::get_db_block]

set hold_margin 10
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/hold_before.rpt
set summary [open $reports/summary.rpt w]
puts $summary "hold_margin_ps $hold_margin"
puts $summary [format "before_hold_ps %.3f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
puts $summary "endpoints_below_margin [llength $paths]"

# setup slack at SS of every input pin, from the SS session on the same
# database and parasitics
set setup_slack [dict create]
set handle [open $reports/before.setup_pins.txt]
while {[gets $handle line] >= 0} {
  set at [string first " " $line]
  set slack [string range $line 0 [expr {$at - 1}]]
  if {$at < 0 || !([string is double -strict $slack] || $slack eq "INF")} {
    error "hold.tcl: unreadable line in before.setup_pins.txt: $line"
  }
  dict set setup_slack [string range $line [expr {$at + 1}] end] $slack
}
close $handle

# Delay cells on the data leg, as the clock stage does for the west inputs:
# each endpoint under the margin takes cells, sized at 95% of their FF
# delay (OCV), before the input pin of the path's last cell with more than
# one input, so that the other inputs of that cell (a port register's
# enable) keep their setup. The ECO's hold buffers behind a port
# register's enable mux are passed over so. Where that pin cannot keep the
# ECO's setup margin at SS after the cells' delay and OCV, the next such
# pin back takes them, then the single-input cells' pins, and the
# endpoint's own pin last. The delays at FF and SS are those of clock.tcl's table, at twice
# the load of these legs: there an HB1xp67 added 11 to 13 ps of hold, not
# 14.1, so the cells aim 5 ps beyond the margin as at the clock stage.
set delay_cells {
  HB4xp67_ASAP7_75t_R 37.8 74.8
  HB3xp67_ASAP7_75t_R 29.4 57.8
  HB2xp67_ASAP7_75t_R 21.7 42.2
  HB1xp67_ASAP7_75t_R 14.8 28.3
}
set hold_target [expr {$hold_margin + 5}]
set setup_margin 10
set plan_report [open $reports/plan.rpt w]
set added [dict create]
set plan {}
set pin_objects [dict create]
set skipped {}
set repaired {}
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set need [expr {$hold_target - [get_property $path slack]}]

  # input pins of the data path, the startpoint's left out
  set pins {}
  set gate_pins {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set name [get_full_name $pin]
    lappend pins $name
    dict set pin_objects $name $pin
    if {$name ne $endpoint && [llength [get_pins -of_objects $cell -filter "direction == input"]] > 1} {
      lappend gate_pins $name
    }
  }

  # cells planned already for an earlier endpoint on the same path
  foreach pin $pins {
    if {[dict exists $added $pin]} {
      set need [expr {$need - [dict get $added $pin]}]
    }
  }
  if {$need <= 0} {
    lappend repaired [format "%.3f %s" [get_property $path slack] $endpoint]
    continue
  }

  set chosen {}
  set fast_sum 0.0
  set slow_sum 0.0
  while {$fast_sum < $need && [llength $chosen] < 3} {
    set pick ""
    foreach {cell fast slow} $delay_cells {
      if {0.95 * $fast >= $need - $fast_sum} {
        set pick [list $cell $fast $slow]
      }
    }
    if {$pick eq ""} {
      set pick [lrange $delay_cells 0 2]
    }
    lassign $pick cell fast slow
    lappend chosen $cell
    set fast_sum [expr {$fast_sum + 0.95 * $fast}]
    set slow_sum [expr {$slow_sum + $slow}]
  }

  set candidates [lreverse $gate_pins]
  foreach pin [lreverse $pins] {
    if {$pin ni $candidates && $pin ne $endpoint} {
      lappend candidates $pin
    }
  }
  if {[lindex $pins end] eq $endpoint} {
    lappend candidates $endpoint
  }
  set target ""
  foreach pin $candidates {
    if {![dict exists $setup_slack $pin]} {
      error "hold.tcl: no setup slack for $pin"
    }
    set slack [dict get $setup_slack $pin]
    if {$slack eq "INF" || $slack - 1.05 * $slow_sum >= $setup_margin} {
      set target $pin
      break
    }
  }
  # endpoints whose data path cannot pay for the cells at SS
  if {$target eq ""} {
    lappend skipped [format "%.3f %s" [get_property $path slack] $endpoint]
    continue
  }
  lappend plan $target $chosen
  puts $plan_report [format "%.3f %s: %s before %s" [get_property $path slack] $endpoint [join $chosen " "] $target]
  lappend repaired [format "%.3f %s" [get_property $path slack] $endpoint]
  dict set added $target [expr {[dict exists $added $target] ? [dict get $added $target] + $fast_sum : $fast_sum}]
}
close $plan_report
foreach entry $repaired {
  puts $summary "repaired $entry"
}
foreach entry $skipped {
  puts $summary "skipped $entry"
}

# Nothing to repair: the ECO's database stands as this stage's.
if {![llength $plan]} {
  puts $summary "delay_cells 0"
  puts $summary "repaired_pins 0"
  close $summary
  save_stage hold
  write_def [stage_dir hold]/final.def
  exit
}

# delay cells, in the load's placement group
remove_fillers
global_route -start_incremental
set new_cells [dict create]
foreach {target chosen} $plan {
  set load [dict get $pin_objects $target]
  set group [[[sta::sta_to_db_pin $load] getInst] getGroup]
  foreach cell $chosen {
    set delay [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name hold_delay -net_name hold_delay_net]
    set_dont_touch $delay
    set delay_inst [$block findInst [get_full_name $delay]]
    if {$group ne "NULL"} {
      $group addInst $delay_inst
    }
    dict set new_cells [$delay_inst getName] $delay_inst
  }
}
puts $summary "delay_cells [dict size $new_cells]"
puts $summary "repaired_pins [dict size $added]"

# Only the new cells move in legalisation.
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The new cells' nets lose their wires and are routed again.
set touched [dict create]
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "touched_nets [dict size $touched]"
global_route -end_incremental
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
detailed_route -output_drc $reports/drc_route.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)

# fill and checks
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies {VDD VSS}
set antennas [check_antennas -report_file $reports/antenna.rpt]
drt::check_drc -output_file $reports/drc.rpt
set violations [llength [[$block findMarkerCategory DRC] getAllMarkers]]
puts $summary "drc $violations"
puts $summary "antennas $antennas"
close $summary

# A layout that fails its checks is kept aside, so that make does not take
# it for the stage's database.
if {$violations || $antennas} {
  write_db $reports/failed.odb
  error "hold: $violations routing violations and $antennas antenna violations, database in $reports/failed.odb"
}
save_stage hold
write_def [stage_dir hold]/final.def
