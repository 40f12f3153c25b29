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


# Each macro gets a buffer of its own beside its clock pins: its two pins
# load 50 fF, which on a leaf net slowed that leaf's registers by up to 85 ps
# at the fast corner.
#
# The buffer hangs two levels of the tree above the leaf buffer nearest to
# the macro (scheduled skew). Every macro input comes straight from a
# register, and the macro's typical view asks 50 ps of hold at every
# corner, which at the leaves' level took about 1,400 hold buffers on the
# register file inputs; its setup there has over 0.7 ns to spare at SS. Its
# read data changes no earlier than about 196 ps after its clock. Two levels
# up clock the macros about 40 ps earlier at FF than the leaves' level (plan,
# "Register files' clock"), which takes that hold at its cause, gives the
# read paths the same time, and costs the write and address paths as much.
set macro_clock_levels 2
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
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
  for {set level 0} {$level < $macro_clock_levels} {incr level} {
    set driver [tree_driver $feed]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }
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
  puts [format "macro clock %s: buffer on %s, %d levels above the leaf %.1f um away" [$inst getName] \
    [$feed getName] $level [expr {$best_distance / 1000.0}]]
}
global_connect
detailed_placement

# The tree is evened out with the macros on it. With the macros clocked
# early this changes about 50 of its cells, which raises the registers'
# mean arrival by about 15 ps at SS and takes setup at the clock stage,
# but left as built the tree's skew cost 140 (base) and 340 (final) more
# hold buffers (runs/hold_recovery.rst).
even_clock_tree $clock_skew_limit

# Scan chains by clock leaf
source $flow_dir/scan/reorder.tcl
lassign [reorder_scan_by_leaf] runs hops before after
puts "scan chains by leaf: $runs runs, $hops hops, $before across leaves before and $after after"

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
