# vperm placement, scan stitching and repair

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage floorplan
set reports [stage_dir place]
file mkdir $reports

# Each slice's source outputs abut the next slice's inputs across a channel,
# so repair leaves those nets as they are.
set_dont_touch [get_nets -of_objects [get_pins u_slice_*/src_out_*]]

# The west port registers stay in the west strip, beside their pins. Left
# to the placer, index port registers went up to 190 um east, towards the
# deal registers, and their input nets crossed the strip and the mouth of
# the row channel, where global routes overflowed and detoured.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set west_edge [expr {[lindex [[$block findInst u_slice_0] getLocation] 0] - round(0.5 * $units)}]
set die [$block getDieArea]
set west_region [odb::dbRegion_create $block west_ports]
$west_region setRegionType INCLUSIVE
odb::dbBox_create $west_region 0 [$die yMin] $west_edge [$die yMax]
set west_group [odb::dbGroup_create $west_region west_ports]
set west_registers 0
set west_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^u_(index|source)_input\.port_} [$inst getName]]} {
    continue
  }
  $west_group addInst $inst
  incr west_registers
  incr west_cells

  # The enable mux in front of the register and the inverter behind it go
  # with it. The flops have an inverted output only, and the source bits'
  # inverters, which drive both rows' slices, had gone into the mouth of
  # the channel between the rows.
  set data_net [[$inst findITerm D] getNet]
  if {$data_net ne "NULL" && [llength [$data_net getITerms]] == 2} {
    foreach iterm [$data_net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getGroup] eq "NULL"} {
        $west_group addInst [$iterm getInst]
        incr west_cells
      }
    }
  }
  foreach output {Q QN} {
    set output_iterm [$inst findITerm $output]
    if {$output_iterm eq "NULL" || [$output_iterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output_iterm getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [$load getGroup] eq "NULL" &&
          [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
        $west_group addInst $load
        incr west_cells
      }
    }
  }
}
puts "west port registers held in the west strip: $west_registers, $west_cells cells with their muxes and inverters"

# first placement, spare cells and scan chains
set placement_density 0.60
global_placement -skip_io -density $placement_density
set spare_cluster_count 20
set spare_distance_bound_um 60
source $flow_dir/lib/spares.tcl

# Each revision bit's two ties stand side by side, fixed where the placer
# put the driving one, so that a metal change moves the bit's net only a
# site over. The stitch keeps the open one by name.
set revision_ties {}
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  foreach value {low high} {
    set inst [$block findInst u_revision/bit${bit}_$value]
    if {$inst eq "NULL"} {
      error "no revision tie u_revision/bit${bit}_$value"
    }
    set net [[$inst findITerm [expr {$value eq "low" ? "L" : "H"}]] getNet]
    set driving [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
    lappend pair [list $driving $inst]
    lappend revision_ties [$inst getName]
  }
  set pair [lsort -integer -decreasing -index 0 $pair]
  if {[lindex $pair 0 0] != 1 || [lindex $pair 1 0] != 0} {
    error "revision bit $bit needs one driving and one open tie"
  }
  set driver [lindex $pair 0 1]
  set open [lindex $pair 1 1]
  set driver_width [[$driver getMaster] getWidth]
  set width [expr {$driver_width + [[$open getMaster] getWidth]}]
  set site [spare_free_site {*}[spare_centre $driver] $width]
  if {$site eq ""} {
    error "no free site for revision bit $bit"
  }
  lassign $site distance left bottom orient
  foreach inst [list $driver $open] offset [list 0 $driver_width] {
    $inst setOrient $orient
    $inst setLocation [expr {$left + $offset}] $bottom
    $inst setPlacementStatus FIRM
  }
  dict lappend spare_taken $bottom [list $left [expr {$left + $width}]]
}
set_dont_touch [get_cells $revision_ties]
puts "revision ties: [llength $revision_ties] fixed in pairs"
set scan_chain_count 8
set scan_stripe_count 16
source $flow_dir/vperm/stitch.tcl

# port buffers
# Every port that switches meets a buffer first. Each stands fixed in the
# free sites nearest its pin, so that the port's own wire stays short and
# the buffer drives the long one. Left to the placer, inputs' buffers went
# up to 94 um from their pins, and repair turned 386 of them into
# inverters. The buffers and the ports' nets are therefore kept from repair.
buffer_ports -inputs -outputs
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![$inst isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_site {row_left row_right site_width width x taken_spans} {
  set best ""
  foreach direction {1 -1} {
    set left [expr {$row_left + max(0, min(($x - $row_left) / $site_width, ($row_right - $width - $row_left) / $site_width)) * $site_width}]
    while {$left >= $row_left && $left + $width <= $row_right} {
      set clear 1
      foreach span $taken_spans {
        if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
          set clear 0
          break
        }
      }
      if {$clear} {
        if {$best eq "" || abs($left - $x) < abs($best - $x)} {
          set best $left
        }
        break
      }
      incr left [expr {$direction * $site_width}]
    }
  }
  return $best
}

set port_buffers {}
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach entry [lsort -integer -index 0 [lmap row $rows {
      list [expr {abs([lindex $row 2] - $pin_y)}] {*}$row}]] {
    lassign $entry distance row row_left row_bottom row_right site_width
    if {$best ne "" && $distance >= [lindex $best 0]} {
      break
    }
    set spans [expr {[dict exists $taken $row_bottom] ? [dict get $taken $row_bottom] : {}}]
    set left [free_site $row_left $row_right $site_width $width [expr {$pin_x - $width / 2}] $spans]
    if {$left ne ""} {
      set cost [expr {$distance + abs($left + $width / 2 - $pin_x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $left $row_bottom]
      }
    }
  }
  if {$best eq ""} {
    error "no free site for the buffer of [$bterm getName]"
  }
  lassign $best cost row left bottom
  $inst setOrient [$row getOrient]
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  dict lappend taken $bottom [list $left [expr {$left + $width}]]
  lappend port_buffers [$inst getName]
  lappend port_nets [$net getName]
}
set_dont_touch [get_cells $port_buffers]
set_dont_touch [get_nets $port_nets]
puts "port buffers: [llength $port_buffers] fixed beside their pins"

# placement
global_placement -timing_driven -density $placement_density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement

# The placement estimate misses the detours of the long wires in the strips,
# which cost the index decode 0.1 ns on the global routes, so we repair once
# more on those.
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
check_placement -verbose

# timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -fields {slew cap input_pins fanout} -digits 3 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.rpt
report_design_area > $reports/area.rpt
set summary [open $reports/summary.rpt w]
puts $summary [format "wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary "cells [llength [[ord::get_db_block] getInsts]]"
close $summary

# congestion, and timing on the global routes
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 30 -fields {slew cap input_pins fanout} -digits 3 > $reports/paths_groute.rpt
set summary [open $reports/summary.rpt a]
puts $summary [format "groute_wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "groute_tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $summary

save_stage place
