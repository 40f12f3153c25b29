# vperm outline, slices, rows, taps, grid, pins and scan flops

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_slice_layout
read_slice_timing
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# slice size from its abstract
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$slice getWidth] / double($units)}]
set slice_height [expr {[$slice getHeight] / double($units)}]

# strips and channels
# The west strip runs every source bit to the first slices of both rows,
# beside the index port. At 16 um its upright tracks ran short at the mouth
# of the row channel, and routes overflowed onto the slice's edge.
set site_width 0.054
set row_height 0.27
set west_strip 20.0
set east_strip 13.0
set edge_strip 19.0
set channel 5.0
set row_channel 5.0

# The column pitch is a whole number of 0.96 um, so that fifteen M7 strap
# pitches of whole 64 nm tracks fit each column and every slice stands on
# the same M5 track offset.
set straps_per_column 15
set column_grid 0.96
set column_pitch [snap [expr {$slice_width + $channel}] $column_grid]
set strap_pitch [expr {$column_pitch / $straps_per_column}]
set west_x [snap $west_strip 0.048]
set die_width [snap_up [expr {$west_x + 3 * $column_pitch + $slice_width + $east_strip}] $site_width]

# Rows of slices. A mirrored slice cannot have both its M4 and its M6 pins
# on the top's tracks, since the kit's offsets of the two layers differ by
# 4 nm. The south row keeps its M6 pins on track, which are the most, by
# putting its top edge 32 nm past a multiple of 64 nm, and its M4 pins then
# lie 8 nm off. The north row stands on a multiple of 192 nm, with both on
# track.
set south_top [expr {0.032 + [snap_up [expr {$edge_strip + $slice_height - 0.032}] 0.064]}]
set south_y [expr {round(($south_top - $slice_height) * $units) / double($units)}]
set north_y [snap [expr {$south_y + $slice_height + $row_channel}] 0.192]
set die_height [snap_up [expr {$north_y + $slice_height + $edge_strip}] $row_height]
puts [format "outline: %.3f x %.3f um, slice %.3f x %.3f um, column pitch %.3f um, rows at %.3f and %.3f um" \
  $die_width $die_height $slice_width $slice_height $column_pitch $south_y $north_y]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# The south row's M4 pins lie 8 nm off the kit's M4 tracks, and the router
# reaches no pin off its tracks, nor one beside tracks 8 nm away. At the
# heights of that row the M4 tracks move by 8 nm, onto those pins, with one
# track left out at either end of the band.
set m4 [[$block getTech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set columns {}
for {set index 0} {$index < [$m4_grid getNumGridPatternsX]} {incr index} {
  lappend columns [$m4_grid getGridPatternX $index]
}
odb::dbTrackGrid_destroy $m4_grid
set m4_grid [odb::dbTrackGrid_create $block $m4]
foreach pattern $columns {
  $m4_grid addGridPatternX {*}$pattern
}
set m4_pitch [expr {round(0.048 * $units)}]
set m4_offset [expr {round(0.012 * $units)}]
set south_pin [expr {round(($south_y + $slice_height - 0.012) * $units)}]
set band_count [expr {($south_pin - round($south_y * $units)) / $m4_pitch + 1}]
set band_first [expr {$south_pin - ($band_count - 1) * $m4_pitch}]
set below_count [expr {($band_first - $m4_pitch - $m4_offset) / $m4_pitch + 1}]
set above_first [expr {$m4_offset + int(ceil(double($south_pin + $m4_pitch - $m4_offset) / $m4_pitch)) * $m4_pitch}]
set above_count [expr {(round($die_height * $units) - $above_first - 1) / $m4_pitch + 1}]
$m4_grid addGridPatternY $m4_offset $below_count $m4_pitch
$m4_grid addGridPatternY $band_first $band_count $m4_pitch
$m4_grid addGridPatternY $above_first $above_count $m4_pitch
puts [format "M4 tracks: %.3f to %.3f um moved by 8 nm" [expr {$band_first / double($units)}] \
  [expr {$south_pin / double($units)}]]

# Slices by their index: u_slice_0 to u_slice_3 form the north row at R0,
# u_slice_4 to u_slice_7 the south row mirrored about x, columns 0 to 3
# from west to east, so that every slice's north edge faces the die edge.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  if {![regexp {^u_slice_([0-9]+)$} [$inst getName] -> index]} {
    error "no slice index in [$inst getName]"
  }
  set column [expr {$index % 4}]
  set north [expr {$index < 4}]
  set x [expr {$west_x + $column * $column_pitch}]
  set y [expr {$north ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$north ? "R0" : "MX"}] -exact
  $inst setPlacementStatus FIRM
  lappend slices $inst
}
if {[llength $slices] != 8} {
  error "found [llength $slices] $slice_master instances, expected 8"
}

# rows and taps
set slice_halo 0.5
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo \
  -halo_width_y $slice_halo \
  -row_min_width 2.0

source $flow_dir/vperm/power.tcl

# Pins by the port table, each edge's ports spread in the order given
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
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

proc place_edge_pins {edge spans ports} {
  global die_width die_height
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
      right  { set location [list $die_width $position] }
      bottom { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# West edge, in three bands. Every source bit runs from its port register
# to the west pins of both rows' first slices, and its two slice pins lie
# either side of the row channel at the same distance from it, so the
# source pins take the middle band, ordered by that distance from its
# centre outwards. A pin beyond its two slice pins would lengthen the net
# by twice the overshoot, and bits that crossed the middle ran 512 upright
# wires through the strip beside the row channel's mouth. The index bits
# go to the deal registers of their own row of slices, so the north row's
# bits (0 to 255) take the north band and the south row's the south band.
set middle_y [expr {($south_y + $slice_height + $north_y) / 2}]
set middle_half 35.0
set source_keys {}
foreach port [concat [ports_matching src_valid] [ports_matching src_ready] [ports_matching src_last] \
    [ports_matching idx_valid] [ports_matching idx_ready] [ports_matching idx_last] \
    [ports_matching idx_sew*] [ports_matching idx_gen]] {
  lappend source_keys [list $port -1]
}
foreach port [ports_matching src_data*] {
  regexp {\[([0-9]+)\]} $port -> bit
  set mterm [$slice findMTerm "src_in_data\[$bit\]"]
  if {$mterm eq "NULL"} {
    error "$slice_master has no pin src_in_data\[$bit\]"
  }
  set box [[lindex [$mterm getMPins] 0] getBBox]
  lappend source_keys [list $port [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set middle_ports {}
set index 0
foreach entry [lsort -integer -index 1 [lsort -dictionary -index 0 $source_keys]] {
  if {$index % 2 == 0} {
    lappend middle_ports [lindex $entry 0]
  } else {
    set middle_ports [linsert $middle_ports 0 [lindex $entry 0]]
  }
  incr index
}
set index_bits [ports_matching idx_data*]
set south_band_ports [lreverse [lrange $index_bits 256 511]]
set north_band_ports [lreverse [lrange $index_bits 0 255]]

set result_data [ports_matching res_data*]
set east_ports [concat [lrange $result_data 256 511] [ports_matching res_valid] [ports_matching res_last] \
  [lreverse [lrange $result_data 0 255]]]

# The register port's inputs and outputs lie either side of the clock,
# reset and scan enable, which sit mid-edge to reach all eight slices.
set south_ports {}
for {set chain 0} {$chain <= 8} {incr chain} {
  lappend south_ports "scan_in\[$chain\]"
}
set south_ports [concat $south_ports [ports_matching cfg_clk] [ports_matching cfg_rst_n] [ports_matching cfg_req] \
  [ports_matching cfg_write] [ports_matching cfg_addr*] [ports_matching cfg_wdata*] \
  [ports_matching rst_n] [ports_matching scan_en] [ports_matching clk] \
  [ports_matching cfg_ack] [ports_matching cfg_rdata*]]
for {set chain 8} {$chain >= 0} {incr chain -1} {
  lappend south_ports "scan_out\[$chain\]"
}

proc edge_spans {low high} {
  return [list [list M4 $low $high] [list M6 $low $high]]
}
set side_spans [edge_spans 1.0 [expr {$die_height - 1.0}]]
set middle_low [expr {$middle_y - $middle_half}]
set middle_high [expr {$middle_y + $middle_half}]
set pin_table [list \
  [list left [edge_spans 1.0 [expr {$middle_low - 0.2}]] $south_band_ports] \
  [list left [edge_spans $middle_low $middle_high] $middle_ports] \
  [list left [edge_spans [expr {$middle_high + 0.2}] [expr {$die_height - 1.0}]] $north_band_ports] \
  [list right $side_spans $east_ports] \
  [list bottom [list [list M5 2.0 [expr {$die_width - 2.0}]]] $south_ports]]
suppress_message PPL 70
foreach row $pin_table {
  place_edge_pins {*}$row
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no row in the pin table"
  }
}

# place_pin puts M4 ports on the kit's tracks, so those in the band of moved
# tracks move up by 8 nm onto them.
set moved_ports 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box getTechLayer] ne $m4 || $centre < $band_first || $centre > $south_pin ||
          ($centre - $band_first) % $m4_pitch == 0} {
        continue
      }
      set shift [expr {$m4_pitch - ($centre - $band_first) % $m4_pitch}]
      set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $m4 {*}$corners
      incr moved_ports
    }
  }
}
puts "M4 ports moved onto the band: $moved_ports"

# scan flops
set scan_enable_port scan_en
set scan_skip_patterns {*sync*}
source $flow_dir/scan/swap.tcl

save_stage floorplan
