# vperm setup and slew ECO on the final database
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/checks.tcl

set ::clock_tree_built 1
open_stage final repair
set reports [stage_dir eco]
file mkdir $reports
set block [ord::get_db_block]

# Sign-off's parasitics of final/final.def. Sign-off times the functional
# mode with scan_en held low, and so does the repair here, which would
# otherwise spend its buffers on scan enables that the layout mode times at
# the functional period.
set parasitics $::env(PARASITICS)
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $reports/paths_before.rpt
report_check_types -max_slew -violators > $reports/slew_before.rpt
set summary [open $reports/summary.rpt w]
puts $summary [format "before_wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "before_hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $summary

# cells and nets before the repair
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# Clock leaves whose registers see a slow edge get the next stronger
# buffer. Sign-off limits the clock slew to 60 ps at TT, and one leaf
# beside the west port registers, crowded by their hold buffers, reached
# 61 ps. A stronger leaf clocks its registers earlier, which the west
# inputs' setup feels, so only leaves over 50 ps at SS change.
set clock_slew_limit 50.0
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set upsized 0
set split_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[get_property $pin slew_max] > $worst} {
      set worst [get_property $pin slew_max]
    }
  }
  if {$driver eq "" || $worst <= $clock_slew_limit} {
    continue
  }
  set size [lsearch $clock_buffers [[$driver getMaster] getName]]
  if {$size >= 0 && $size < [llength $clock_buffers] - 1} {
    $driver swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$size + 1}]]]
    incr upsized
  } elseif {$size == [llength $clock_buffers] - 1} {
    lappend split_leaves [list $net $driver]
  }
}

# A leaf already on the strongest buffer is split in two across the longer
# side of its registers' bounding box: the buffer keeps the half on its own
# side of the middle, and a copy of it on the same input net takes the
# other half and stands at their centre. The buffer itself stays where the
# tree put it, so its registers' clock only gets earlier by the lighter
# load. The west strip is tall and narrow: one leaf there held 33 registers
# over 42 um in y and 6 um in x, with its buffer 31 um south of them, and
# split east and west the half that it kept still spanned the 42 um (66 ps
# of slew at TT). Moving the buffers to their registers instead moved some
# by over 80 um, and the latency that this changed cost 94 ps of setup after
# the hold repair.
set split 0
foreach entry $split_leaves {
  lassign $entry net driver
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$height > $width ? 1 : 0}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  set middle [lindex $sinks $half $axis]
  set driver_at [lindex [$driver getLocation] $axis]
  set moved_sinks [expr {$driver_at < $middle ? $high : $low}]
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $moved_sinks {
    lassign $sink x y iterm
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $moved_sinks]}] [expr {$sum_y / [llength $moved_sinks]}]
  $copy setPlacementStatus PLACED
  incr split
}
puts "clock leaves split: $split"
puts "clock leaves upsized: $upsized"

# repair
# The slew margin covers the gap between the repair's view of the wires and
# sign-off's timer on the long nets behind the index inputs.
remove_fillers
global_route -start_incremental
set slew_margin 20
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin

# Hold in both modes: scan_en is free again for the scan paths. The split
# clock leaves have no extracted wires yet, so the margin is that of the
# tree's own repair.
unset_case_analysis [get_ports scan_en]
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move in legalisation.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] ||
      [dict get $cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [net_pins $net]
  set changed [expr {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[dict exists $moved [lindex [split $pin /] 0]]} {
      set changed 1
      break
    }
  }
  set wire [$net getWire]
  if {$changed && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: [dict size $moved] new, resized or moved cells, $touched nets routed again"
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
detailed_route -check_only -output_drc $reports/drc.rpt
set violations [llength [[$block findMarkerCategory DRC] getAllMarkers]]
save_stage eco
write_def [stage_dir eco]/final.def

# timing on the flow's extraction
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -corner slow -group_path_count 20 -digits 3 > $reports/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold.rpt
report_check_types -max_slew -violators > $reports/slew.rpt
set summary [open $reports/summary.rpt a]
puts $summary [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary "cells [llength [$block getInsts]]"
puts $summary "touched_nets $touched"
puts $summary "drc $violations"
puts $summary "antennas $antennas"
close $summary
