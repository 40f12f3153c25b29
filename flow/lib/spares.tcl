# Spare-cell clusters among the registers, for spare_cluster_count and
# spare_distance_bound_um of the level

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# cluster contents: kind, master, count
set spare_kinds {
  tielo TIELOx1_ASAP7_75t_L  1
  inv   INVx1_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    1
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  aoi21 AOI21x1_ASAP7_75t_R  2
  oai21 OAI21x1_ASAP7_75t_R  2
  ao22  AO22x1_ASAP7_75t_R   2
  flop  SDFHx1_ASAP7_75t_R   2
  tiehi TIEHIx1_ASAP7_75t_L  1
}

# free sites
# Rows by segment, and the spans that fixed cells, blocks with their halos
# and hard blockages take in each row.
proc spare_site_map {} {
  global spare_rows spare_taken
  set block [ord::get_db_block]
  set spare_rows {}
  set spare_taken [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    dict set spare_taken [$box yMin] {}
  }
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set halo [expr {[$inst isBlock] ? [$inst getHalo] : "NULL"}]
    if {$halo eq "NULL"} {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach row $spare_rows {
    lassign $row bottom top
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$y0 < $top && $bottom < $y1} {
        dict lappend spare_taken $bottom [list $x0 $x1]
      }
    }
  }
}

# The free site nearest a point for a cell of the given width: returns
# {distance left bottom orient}, or "" when no row has room.
proc spare_free_site {x y width} {
  global spare_rows spare_taken
  set best ""
  foreach entry [lsort -real -index 0 [lmap row $spare_rows {
      list [expr {abs(([lindex $row 0] + [lindex $row 1]) / 2.0 - $y)}] {*}$row}]] {
    lassign $entry dy bottom top row_left row_right site orient
    if {$best ne "" && $dy >= [lindex $best 0]} {
      break
    }
    set last [expr {($row_right - $row_left - $width) / $site}]
    if {$last < 0} {
      continue
    }
    set spans [dict get $spare_taken $bottom]
    set start [expr {max(0, min($last, round(($x - $width / 2.0 - $row_left) / double($site))))}]
    foreach step {1 -1} {
      set index [expr {$step > 0 ? $start : $start - 1}]
      while {$index >= 0 && $index <= $last} {
        set left [expr {$row_left + $index * $site}]
        set blocker ""
        foreach span $spans {
          if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
            set blocker $span
            break
          }
        }
        if {$blocker eq ""} {
          set dx [expr {$left + $width / 2.0 - $x}]
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $left $bottom $orient]
          }
          break
        }
        # jump past the span in the walking direction
        if {$step > 0} {
          set index [expr {max($index + 1, ([lindex $blocker 1] - $row_left + $site - 1) / $site)}]
        } else {
          set index [expr {min($index - 1, int(floor(([lindex $blocker 0] - $row_left - $width) / double($site))))}]
        }
      }
    }
  }
  return $best
}

proc spare_place {inst x y} {
  global spare_taken
  set width [[$inst getMaster] getWidth]
  set site [spare_free_site $x $y $width]
  if {$site eq ""} {
    error "spares: no free site for [$inst getName]"
  }
  lassign $site distance left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  dict lappend spare_taken $bottom [list $left [expr {$left + $width}]]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers, in name order so that ties go to the first name
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend registers [list [$inst getName] {*}[spare_centre $inst]]
  }
}
set registers [lsort -index 0 $registers]
set register_count [llength $registers]
if {$register_count < $spare_cluster_count} {
  error "spares: $register_count registers for $spare_cluster_count clusters"
}

# centres, farthest first
set sum_x 0
set sum_y 0
foreach register $registers {
  incr sum_x [lindex $register 1]
  incr sum_y [lindex $register 2]
}
set centroid_x [expr {double($sum_x) / $register_count}]
set centroid_y [expr {double($sum_y) / $register_count}]
set first 0
set first_distance ""
set index 0
foreach register $registers {
  set distance [expr {hypot([lindex $register 1] - $centroid_x, [lindex $register 2] - $centroid_y)}]
  if {$first_distance eq "" || $distance < $first_distance} {
    set first $index
    set first_distance $distance
  }
  incr index
}
set centres [list $first]
set nearest [lrepeat $register_count -1]
while {1} {
  lassign [lrange [lindex $registers [lindex $centres end]] 1 2] centre_x centre_y
  set farthest -1
  set farthest_distance -1
  for {set index 0} {$index < $register_count} {incr index} {
    lassign [lrange [lindex $registers $index] 1 2] x y
    set distance [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
    set old [lindex $nearest $index]
    if {$old < 0 || $distance < $old} {
      lset nearest $index $distance
      set old $distance
    }
    if {$old > $farthest_distance} {
      set farthest $index
      set farthest_distance $old
    }
  }
  if {[llength $centres] == $spare_cluster_count} {
    break
  }
  lappend centres $farthest
}
set largest_distance [expr {sqrt($farthest_distance) / $units}]

# clusters
# Gates are kept from repair by dont_touch, and so is the low tie's net.
# The flops stay free, since the tree builder stops at a dont_touch flop.
spare_site_map
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
  error "spares: clk or scan_en has no net"
}
set spare_gates {}
set spare_nets {}
set spare_cells 0
set cluster 0
foreach centre $centres {
  lassign [lrange [lindex $registers $centre] 1 2] centre_x centre_y
  set prefix [format spare_%02d $cluster]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  lappend spare_nets [$low_net getName]
  foreach {kind master_name count} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set i 0} {$i < $count} {incr i} {
      set name [expr {$kind in {tielo tiehi} ? "${prefix}_$kind" : "${prefix}_${kind}_$i"}]
      set inst [odb::dbInst_create $block $master $name]
      spare_place $inst $centre_x $centre_y
      incr spare_cells
      switch $kind {
        tielo {
          [$inst findITerm L] connect $low_net
          lappend spare_gates $name
        }
        tiehi {
          lappend spare_gates $name
        }
        flop {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SE] connect $scan_enable_net
          [$inst findITerm D] connect $low_net
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low_net
            }
          }
          lappend spare_gates $name
        }
      }
    }
  }
  incr cluster
}
global_connect
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets $spare_nets]

set cell_count [llength [$block getInsts]]
puts [format "spares: %d clusters, %d cells, %.2f%% of %d cells" \
  $spare_cluster_count $spare_cells [expr {100.0 * $spare_cells / $cell_count}] $cell_count]
puts [format "spares: largest register distance %.1f um to the nearest of %d centres, bound %.1f um" \
  $largest_distance $spare_cluster_count $spare_distance_bound_um]
if {$largest_distance > $spare_distance_bound_um} {
  error "spares: a register lies [format %.1f $largest_distance] um from its nearest cluster, over $spare_distance_bound_um um"
}
