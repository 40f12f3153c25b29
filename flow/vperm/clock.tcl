# vperm clock trees and repair behind them

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set reports [stage_dir clock]
file mkdir $reports

# The slices' clk pins are sinks with the insertion delay of the slow view
# that the session links (max_clock_tree_path), so the tree reaches them that
# much ahead of the top's registers. That table holds the slice's latest
# register; port budgets and flat timing take the mean over all registers.
# The tree therefore reads a copy of the slow view whose max_clock_tree_path
# tables are moved so that their first entry is the slice's mean arrival at
# SS (views/vperm_slice_slow.arrival). Only the tree builder reads that
# table; the top's timing checks use the view's arcs, which the copy keeps.
proc slice_clock_view {source arrival_file target} {
  set handle [open $arrival_file]
  set fields [split [string trim [read $handle]]]
  close $handle
  if {[llength $fields] != 3 || [lindex $fields 0] ne "clk" || ![string is double -strict [lindex $fields 1]]} {
    error "clock.tcl: unreadable arrival file $arrival_file: $fields"
  }
  set mean [lindex $fields 1]
  set handle [open $source]
  set text [read $handle]
  close $handle
  # the one max_clock_tree_path group: its rise table, then its fall table
  set at [string first "timing_type : max_clock_tree_path;" $text]
  if {$at < 0 || [string first "timing_type : max_clock_tree_path;" $text [expr {$at + 1}]] >= 0} {
    error "clock.tcl: $source has no single max_clock_tree_path group"
  }
  set spans {}
  foreach table {cell_rise cell_fall} {
    if {![regexp -start $at -indices "$table\\(\\w+\\)\[^v\]*values\\(\"(\[^\"\]*)\"\\)" $text -> span]} {
      error "clock.tcl: no $table table in the max_clock_tree_path group of $source"
    }
    lappend spans $span
  }
  lassign $spans rise fall
  set rise_values [split [string range $text {*}$rise] ,]
  set shift [expr {$mean - [lindex $rise_values 0]}]
  foreach span [list $fall $rise] {
    set moved [lmap value [split [string range $text {*}$span] ,] { format %.3f [expr {$value + $shift}] }]
    set text [string replace $text {*}$span [join $moved ,]]
  }
  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
  puts [format "slice clock tree path: %.3f ps, moved by %.3f ps to the mean arrival" [lindex $rise_values 0] $shift]
  return $shift
}
set clock_view $reports/${slice_master}_slow_clock.lib
set clock_shift [slice_clock_view $slice_views/${slice_master}_slow.lib \
  $slice_views/${slice_master}_slow.arrival $clock_view]

# The session of open_stage place repair, with that copy as the slow view.
read_repair_libraries {}
read_liberty -corner slow $clock_view
read_liberty -corner fast $slice_views/${slice_master}_fast.lib
load_stage place
read_sdc $sdc_file
read_wire_values
set_kit_dont_use
set_routing_layers -signal $::signal_layers -clock $::clock_layers
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}
set block [ord::get_db_block]

# The tree runs on M5 and above, whose resistance is well under the kit's
# clock estimate.
set_wire_rc -clock -layer M5
set clock_skew_limit 30
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -max_skew $clock_skew_limit
detailed_placement

# The west port registers' leaf buffers. Those registers are held in the
# west strip's placement group, which the legalizer keeps other cells out
# of, so the tree's leaf buffers for them stood just east of the strip, up
# to 55 um from their registers, and the ECO had to split their leaves for
# slew. A leaf whose registers all belong to the group has its buffer join
# the group at their centroid; the tree is evened out afterwards.
set west_group [$block findGroup west_ports]
set west_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set outside 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      if {[[$iterm getInst] getGroup] ne $west_group} {
        set outside 1
      }
      lappend sinks [$iterm getInst]
    }
  }
  if {$driver eq "" || $outside || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $west_group addInst $driver
  $driver setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $driver setPlacementStatus PLACED
  incr west_leaves
}
puts "west port registers' leaves placed at their registers: $west_leaves"
detailed_placement
even_clock_tree $clock_skew_limit

# Scan chains by clock leaf
source $flow_dir/scan/reorder.tcl
lassign [reorder_scan_by_leaf] runs hops before after
puts "scan chains by leaf: $runs runs, $hops hops, $before across leaves before and $after after"

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew > $reports/skew_tree.rpt
report_clock_skew -include_internal_latency > $reports/skew_tree_slices.rpt

# The west inputs' data legs: delay cells ahead of the enable mux.
# Each west data input has a minimum delay of 0 from the mean arrival and
# reaches its port register through its port buffer and the register's
# enable mux alone, so it misses hold at FF by about 45 ps before repair:
# the port registers are clocked after the mean, and OCV takes 5% of the
# latency from each side. Left to itself, hold repair pads the register's D
# pin with about six buffers, which the enable (src_valid, idx_valid, about
# 520 muxes each) passes too, so that the enable paths' setup paid for the
# data's hold. The data leg has over 0.5 ns of setup to spare at SS, so it
# takes the kit's delay cells between the port buffer and the mux, sized to
# each input's slack at FF, and the enables keep theirs. A delay cell buys
# about 2.6 times a BUFx2's hold for each cell at the same setup cost per
# ps (Liberty, 10 ps slew, 0.72 fF: HB4xp67 37.8 ps at FF and 74.8 ps at SS,
# HB1xp67 14.8 and 28.3, BUFx2 16.7 and 31.6 at 2.88 fF). They are used
# nowhere else: the general don't-use list keeps them from repair.
set hold_margin 10
set delay_cells {
  HB4xp67_ASAP7_75t_R 37.8 74.8
  HB3xp67_ASAP7_75t_R 29.4 57.8
  HB2xp67_ASAP7_75t_R 21.7 42.2
  HB1xp67_ASAP7_75t_R 14.8 28.3
}
# hold to aim at on the data legs, and setup that must stay on them
set delay_hold_target [expr {$hold_margin + 5}]
set delay_setup_reserve 150
set delay_count 0
set delay_legs 0
set delay_skipped {}
foreach port [get_ports {src_data* idx_data* src_last idx_last idx_sew* idx_gen}] {
  set port_name [get_full_name $port]
  set paths [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1]
  if {![llength $paths]} {
    continue
  }
  set need [expr {$delay_hold_target - [get_property [lindex $paths 0] slack]}]
  if {$need <= 0} {
    continue
  }
  # the port buffer's one load: the enable mux's data pin
  set port_net [[$block findBTerm $port_name] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || [llength [$port_net getITerms]] != 1} {
    lappend delay_skipped "$port_name: not one port buffer"
    continue
  }
  set leg [[$port_buffer findITerm Y] getNet]
  set loads [lmap iterm [$leg getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    lappend delay_skipped "$port_name: [llength $loads] loads"
    continue
  }
  set load [lindex $loads 0]
  set load_pin [[$load getInst] getName]/[[$load getMTerm] getName]
  set setup_paths [find_timing_paths -from $port -path_delay max -corner slow -group_path_count 1]
  set setup [get_property [lindex $setup_paths 0] slack]
  # cells, largest first, until the need is met at 95% of their delay (OCV)
  set chosen {}
  set added_ss 0.0
  while {$need > 0 && [llength $chosen] < 3} {
    set pick ""
    foreach {cell fast slow} $delay_cells {
      if {0.95 * $fast >= $need} {
        set pick [list $cell $fast $slow]
      }
    }
    if {$pick eq ""} {
      set pick [lrange $delay_cells 0 2]
    }
    lassign $pick cell fast slow
    if {$setup - 1.05 * ($added_ss + $slow) < $delay_setup_reserve} {
      lappend delay_skipped "$port_name: setup $setup ps"
      break
    }
    lappend chosen $cell
    set added_ss [expr {$added_ss + $slow}]
    set need [expr {$need - 0.95 * $fast}]
  }
  foreach cell $chosen {
    set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pin] \
      -buffer_name hold_delay -net_name hold_delay_net]
    set_dont_touch $delay
    set delay_inst [$block findInst [get_full_name $delay]]
    $west_group addInst $delay_inst
    incr delay_count
  }
  if {[llength $chosen]} {
    incr delay_legs
  }
}
puts "west data legs: $delay_count delay cells on $delay_legs inputs"
foreach skipped $delay_skipped {
  puts "west data leg left to repair: $skipped"
}
detailed_placement
estimate_parasitics -placement

# repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# timing
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -digits 3 > $reports/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > $reports/hold_slow.rpt
report_clock_skew > $reports/skew.rpt
report_clock_skew -include_internal_latency > $reports/skew_slices.rpt
report_clock_latency > $reports/latency.rpt
set summary [open $reports/summary.rpt w]
puts $summary [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary "cells [llength [$block getInsts]]"
close $summary

save_stage clock
