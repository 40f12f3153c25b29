# vperm_slice outline, macros, rows, taps, grid, pins and scan flops

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_layouts $macro_master
read_libraries $macro_master
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# macro row geometry
set site_width 0.054
set row_height 0.27
set macro_width 8.36
set macro_height 28.0
set channel_width 7.0
set joint_width 1.0
set pair_pitch [expr {2 * $macro_width + $channel_width + $joint_width}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Width from the macro rows, height from the standard cell area at the
# target utilization of the core less the macros.
set target_utilization 0.51
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master getName] eq $macro_master} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
proc pair_x {column} {
  global pair_pitch site_width
  return [snap [expr {$column * $pair_pitch}] $site_width]
}

proc upper_bank_x {column} {
  global macro_width channel_width site_width
  return [snap [expr {[pair_x $column] + $macro_width + $channel_width}] $site_width]
}

set core_width [expr {ceil(([upper_bank_x 3] + $macro_width) / $site_width - 1e-9) * $site_width}]
set core_rows [expr {int(ceil(($cell_area / $target_utilization + $macro_area) / $core_width / $row_height - 1e-9))}]
# Once the outline is frozen, CORE_ROWS holds the row count for later netlists.
if {[info exists ::env(CORE_ROWS)]} {
  set core_rows $::env(CORE_ROWS)
}
set core_height [expr {$core_rows * $row_height}]
puts [format "outline: %.3f x %.3f um, cells %.1f um2, macros %.1f um2" $core_width $core_height $cell_area $macro_area]

# The rows stop one row short of the north and south edges. Rails and
# strap ends along an edge otherwise reach past the outline, and the top's
# router then finds the slice's abstract in its way along that edge.
set edge_margin $row_height
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 $edge_margin $core_width [expr {$core_height - $edge_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros by bank index: pair j holds banks j and j + 8, pairs 0 to 3 form
# the north row and 4 to 7 the south row. In each pair the lower bank is
# mirrored so that both pin edges face the channel. The north row stands at
# R0 and the south row is flipped about x, so that each macro's read data
# pins lie next to the band. South macros sit 8 nm above the edge and north
# ones on a multiple of 48 nm, which keeps every M4 pin on an M4 track.
set north_y [snap_down [expr {$core_height - $macro_height}] 0.048]

# The macro rows lie flush with the outline, past the rows' edge margin,
# where place_macro puts nothing: we place them by their bounding box.
proc place_flush {inst x y orientation} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $units) - [$box xMin]}] [expr {round($y * $units) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}
set south_y 0.008
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    error "no bank index in [$inst getName]"
  }
  set pair [expr {$bank % 8}]
  set column [expr {$pair % 4}]
  set x [expr {$bank < 8 ? [pair_x $column] : [upper_bank_x $column]}]
  set north [expr {$pair < 4}]
  set y [expr {$north ? $north_y : $south_y}]
  set orientation [dict get {1,1 MY 1,0 R0 0,1 R180 0,0 MX} "$north,[expr {$bank < 8}]"]
  place_flush $inst $x $y $orientation
  lappend macros $inst
}
if {[llength $macros] != 16} {
  error "found [llength $macros] $macro_master macros, expected 16"
}

# rows and taps
set macro_halo 0.5
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width 2.0

source $flow_dir/vperm_slice/power.tcl

# Pins by the port table. The source bus crosses the slice: each src_in bit
# and its src_out bit share a height and a layer, so that a row of slices
# passes the bus straight through. The lower source lanes, whose banks are
# in the north row, take the upper half of the band.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc source_ports {side} {
  set data [ports_matching src_${side}_data*]
  set control [concat [ports_matching src_${side}_valid] [ports_matching src_${side}_last] \
    [ports_matching src_${side}_half] [ports_matching src_${side}_beat*]]
  return [concat [lrange $data 0 255] $control [lrange $data 256 end]]
}

# Every second track of a layer between two positions, less those within
# a track of a supply strap.
proc free_tracks {layer_name low high} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set straps {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend straps [list [expr {[$box yMin] - $pitch}] [expr {[$box yMax] + $pitch}]]
        } else {
          lappend straps [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
        }
      }
    }
  }
  set free {}
  set last_taken -1e9
  foreach track $tracks {
    set position [expr {double($track) / $units}]
    if {$position < $low || $position > $high || $track - $last_taken < 2 * $pitch} {
      continue
    }
    set blocked 0
    foreach strap $straps {
      if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free [list $position $layer_name]
      set last_taken $track
    }
  }
  return $free
}

# Spreads ports evenly, in the order given, over the free tracks of each
# layer's span along an edge.
proc place_edge_pins {edge spans ports} {
  global core_width core_height
  set slots {}
  foreach span $spans {
    set slots [concat $slots [free_tracks {*}$span]]
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $ports]
  if {$count > [llength $slots]} {
    error "$count ports for [llength $slots] free tracks on the $edge edge"
  }
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {$index * [llength $slots] / $count}]] position layer
    switch $edge {
      left   { set location [list 0 $position] }
      right  { set location [list $core_width $position] }
      top    { set location [list $position $core_height] }
      bottom { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# The source bus takes M4 in the band, where M4 is free at the edge, and
# M6 along the whole edge, over the macros too: the band alone holds too
# few tracks for 520 pins.
set band_bottom [expr {$south_y + $macro_height + 1.0}]
set band_top [expr {$north_y - 1.0}]
set source_spans [list [list M4 $band_bottom $band_top] [list M6 1.0 [expr {$core_height - 1.0}]]]
set north_ports [concat \
  [ports_matching deal_*] \
  [ports_matching clk] [ports_matching rst_n] [ports_matching scan_*] [ports_matching slice_id*] [ports_matching ctl_*] \
  [ports_matching res_ready] [ports_matching res_valid] [ports_matching res_last] [ports_matching res_data*]]
set pin_table [list \
  [list left $source_spans [lreverse [source_ports in]]] \
  [list right $source_spans [lreverse [source_ports out]]] \
  [list top [list [list M5 2.0 [expr {$core_width - 2.0}]]] $north_ports]]
suppress_message PPL 70
foreach row $pin_table {
  place_edge_pins {*}$row
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no row in the pin table"
  }
}

# scan flops
set scan_enable_port scan_en
set scan_skip_patterns {*sync*}
source $flow_dir/scan/swap.tcl

# checks
check_macros $macro_master
check_supplies {VDD VSS}

save_stage floorplan
