# vperm power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 pairs, VSS 1.28 um east of VDD, fifteen to a column. The pairs stand
# centred on each slice, with every strap on an M7 track. The slices' IR
# drop sets the pitch: it grows with the square of the distance along M6
# between two taps. The kit allows M7 at most 0.64 um wide (M7.W.2).
set strap_width 0.576
set strap_spacing 0.704
set m7_offset 0.016
set m7_pitch 0.064
set first_vdd [expr {$west_x + $slice_width / 2 - ($straps_per_column - 1) / 2.0 * $strap_pitch \
  - ($strap_width + $strap_spacing) / 2}]
set first_vdd [expr {$m7_offset + [snap [expr {$first_vdd - $m7_offset}] $m7_pitch]}]
set strap_offset [expr {fmod($first_vdd, $strap_pitch)}]
puts [format "M7 straps: VDD at x = %.3f + %.3f k um" $strap_offset $strap_pitch]

# Rails, M5 and M6 straps in the strips, M7 straps over everything, with
# the M7 straps as supply pins. pdngen's M6 to M7 vias stand closer than
# the rules allow, hence the cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -starts_with POWER

# A second M7 pair stands in each channel between columns and in the east
# strip, whose cells the column straps don't reach.
set channel_width [expr {$column_pitch - $slice_width}]
set channel_vdd [expr {$west_x + $column_pitch - $channel_width / 2 - $strap_width - $strap_spacing / 2}]
set channel_vdd [expr {$m7_offset + [snap [expr {$channel_vdd - $m7_offset}] $m7_pitch]}]
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $column_pitch \
  -offset $channel_vdd -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# The slices' M6 straps are their supply pins, joined where the M7 straps
# cross them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# We keep the top's M6 straps off the rows of slices for the time of pdngen.
# In the channels they would take the heights that the source uses from
# one slice to the next.
set m6 [[$block getTech] findLayer M6]
set row_blockages {}
foreach y [list $south_y $north_y] {
  lappend row_blockages [odb::dbObstruction_create $block $m6 0 [expr {round($y * $units)}] \
    [expr {round($die_width * $units)}] [expr {round(($y + $slice_height) * $units)}]]
}
pdngen
foreach blockage $row_blockages {
  odb::dbObstruction_destroy $blockage
}

# M6 straps beside the slices. In the strips and channels at the heights of
# the slice rows, the only M6 heights that no source pin takes are those of
# the slices' own M6 straps. We continue all of them across the channels
# between columns, whose clock buffers dropped most, and every fourth out to
# the die edges, and join them to the crossing M5 and M7 straps with copies
# of pdngen's vias. pdngen lays no strap there, since its M6 pitch does not
# meet the slices' offsets in both rows. Straps at all of those heights in
# the strips, or one beside the row channel, overflowed the global routes
# where the west strip's nets turn into that channel.
proc strap_via {block bottom top} {
  set count [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} {
          continue
        }
        dict incr count $via
      }
    }
  }
  if {[dict size $count] == 0} {
    error "no $bottom to $top via in the grid to copy"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

proc place_strap_via {swire via x y} {
  set box [$via getBBox]
  set origin_x [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
  set origin_y [expr {$y - ([$box yMin] + [$box yMax]) / 2}]
  odb::dbSBox_create $swire $via $origin_x $origin_y STRIPE
}

set vias [dict create M5 [strap_via $block M5 M6] M7 [strap_via $block M6 M7]]
set die_right [expr {round($die_width * $units)}]
set strap_stride 4
set strap_count 0
set via_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set crossings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M5 M7}} {
        lappend crossings [list [[$box getTechLayer] getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set heights [dict create]
  foreach inst $slices {
    set bounds [$inst getBBox]
    foreach mpin [[$slice findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M6" || [$geometry getDX] < [$slice getWidth] / 2} {
          continue
        }
        set pin_box [$geometry getBox]
        [$inst getTransform] apply $pin_box
        dict lappend heights [list [$pin_box yMin] [$pin_box yMax]] [list [$bounds xMin] [$bounds xMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set index 0
  foreach height [lsort -integer -index 0 [dict keys $heights]] {
    set strip_height [expr {[incr index] % $strap_stride == 2}]
    set columns [dict get $heights $height]
    lassign $height low high
    set left 0
    foreach column [lsort -integer -index 0 [concat $columns [list [list $die_right $die_right]]]] {
      lassign $column column_left column_right
      set in_strip [expr {$left == 0 || $column_left == $die_right}]
      if {$column_left > $left && ($strip_height || !$in_strip)} {
        odb::dbSBox_create $swire $m6 $left $low $column_left $high STRIPE
        incr strap_count
        foreach crossing $crossings {
          lassign $crossing layer x_low x_high y_low y_high
          if {$x_low >= $left && $x_high <= $column_left && $y_low <= $low && $y_high >= $high} {
            place_strap_via $swire [dict get $vias $layer] [expr {($x_low + $x_high) / 2}] [expr {($low + $high) / 2}]
            incr via_count
          }
        }
      }
      set left $column_right
    }
  }
}
puts "M6 straps beside the slices: $strap_count straps, $via_count vias"
