# vperm_slice clock tree and repair behind it

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage place repair
set reports [stage_dir clock]
file mkdir $reports
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, so their clock pins leave the net until the
# register tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    lappend macro_clocks $iterm
  }
}

# The tree runs on M5 and M6, whose resistance is well under the kit's
# clock estimate.
set_wire_rc -clock -layer M5
set clock_skew_limit 30
build_clock_tree BUFx12f_ASAP7_75t_SL {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  $clock_skew_limit

# Leaf nets of the ungated tree: nets reached through buffers alone that
# drive register clock pins.
set leaves {}
set queue [list $clock_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set leaves $net 1
    }
  }
}
set leaves [dict keys $leaves]
puts "clock leaves: [llength $leaves]"

# Each macro gets a buffer of its own beside its clock pins, at the level of
# the leaf buffers: its two pins load 50 fF, which on a leaf net slowed that
# leaf's registers by up to 85 ps at the fast corner. The buffer hangs on
# the net that feeds the leaf buffer nearest to the macro.
set db [ord::get_db]
set macro_buffer [$db findMaster BUFx8_ASAP7_75t_SL]
foreach inst [lsort -unique [lmap iterm $macro_clocks {$iterm getInst}]] {
  lassign [[$inst findITerm rclk] getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best $driver
          set best_distance $distance
        }
      }
    }
  }
  set feed [[[$best getInst] findITerm A] getNet]
  set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_${name}]
  set net [odb::dbNet_create $block clknet_${name}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$inst findITerm rclk] connect $net
  [$inst findITerm wclk] connect $net

  # The pins face the channel, so the buffer stands a micron outside the
  # macro's edge on that side.
  set box [$inst getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set buffer_x [expr {$side < 0 ? [$box xMin] - 1000 - [$macro_buffer getWidth] : [$box xMax] + 1000}]
  $buffer setLocation $buffer_x [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "macro clock %s: buffer on %s, %.1f um from its leaf" [$inst getName] [$feed getName] \
    [expr {$best_distance / 1000.0}]]
}
global_connect
detailed_placement
even_clock_tree $clock_skew_limit

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
report_clock_skew > $reports/skew_tree.rpt

# repair
set hold_margin 10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_macros $macro_master
check_supplies {VDD VSS}

# timing
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -digits 3 > $reports/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > $reports/hold_slow.rpt
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
set summary [open $reports/summary.rpt w]
puts $summary [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary "cells [llength [$block getInsts]]"
close $summary

save_stage clock
