# Frozen frame of a base floorplan, copied into the block of a later netlist

# The layout tool keeps one database at a time, so the frame is taken in two
# steps. read_frame reads the base database before anything else is loaded,
# keeps the frame as Tcl lists and clears the database again. copy_frame
# then builds the frame in the new block once its netlist is linked.

set frame_via_fields {XCutSize YCutSize XCutSpacing YCutSpacing XBottomEnclosure YBottomEnclosure
  XTopEnclosure YTopEnclosure NumCutRows NumCutCols XOrigin YOrigin XBottomOffset YBottomOffset
  XTopOffset YTopOffset}
set frame_supplies {VDD VSS}

proc frame_corners {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc frame_layer {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "frame: no layer $name in the technology"
  }
  return $layer
}

proc frame_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "frame: no site $name in the libraries"
}

proc frame_placement {inst} {
  return [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [frame_corners [$inst getBBox]]]
}

proc read_frame {odb_file} {
  global frame_via_fields frame_supplies
  if {[[ord::get_db] getChip] ne "NULL"} {
    error "frame: read_frame must run before a design is loaded"
  }
  if {![file readable $odb_file]} {
    error "frame: cannot read the base floorplan $odb_file"
  }
  read_db $odb_file
  set block [ord::get_db_block]
  set frame [dict create file $odb_file units [$block getDbUnitsPerMicron]]

  # parts the copy does not carry
  foreach {what items} [list blockages [$block getBlockages] obstructions [$block getObstructions] \
      regions [$block getRegions] groups [$block getGroups] "power domains" [$block getPowerDomains]] {
    if {[llength $items]} {
      error "frame: the base holds [llength $items] $what, which the copy does not carry"
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getName] ni $frame_supplies} {
      error "frame: the base has a special net [$net getName] besides $frame_supplies"
    }
  }

  # outline
  if {![[$block getDieAreaPolygon] isRect] || ![[$block getCoreAreaPolygon] isRect]} {
    error "frame: the base outline is not a rectangle"
  }
  dict set frame die [frame_corners [$block getDieArea]]
  dict set frame core [frame_corners [$block getCoreArea]]

  # rows
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] \
      [$row getDirection] [$row getSiteCount] [$row getSpacing]]
  }
  dict set frame rows $rows

  # tracks
  set grids {}
  foreach grid [$block getTrackGrids] {
    set columns {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
      lappend columns [$grid getGridPatternX $index]
    }
    set lines {}
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
      lappend lines [$grid getGridPatternY $index]
    }
    lappend grids [list [[$grid getTechLayer] getName] $columns $lines]
  }
  dict set frame tracks $grids

  # block vias
  set vias {}
  foreach via [$block getVias] {
    if {[$via isViaRotated] || [$via getPattern] ne "" || [$via getNonDefaultRule] ne "NULL"} {
      error "frame: via [$via getName] is rotated, patterned or under a rule, which the copy does not carry"
    }
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[frame_corners $box]]
    }
    set rule [$via getViaGenerateRule]
    set params {}
    if {[$via hasParams]} {
      set via_params [$via getViaParams]
      foreach layer [list [$via_params getBottomLayer] [$via_params getCutLayer] [$via_params getTopLayer]] {
        lappend params [$layer getName]
      }
      foreach field $frame_via_fields {
        lappend params [$via_params get$field]
      }
    }
    lappend vias [list [$via getName] [expr {$rule eq "NULL" ? "" : [$rule getName]}] $params \
      $boxes [$via isDefault]]
  }
  dict set frame vias $vias

  # pins
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set bpins {}
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        if {[$box getLayerMask]} {
          error "frame: pin [$bterm getName] has a shape on a mask, which the copy does not carry"
        }
        lappend boxes [list [[$box getTechLayer] getName] {*}[frame_corners $box]]
      }
      set width [expr {[$bpin hasEffectiveWidth] ? [$bpin getEffectiveWidth] : ""}]
      set spacing [expr {[$bpin hasMinSpacing] ? [$bpin getMinSpacing] : ""}]
      lappend bpins [list [$bpin getPlacementStatus] $boxes $width $spacing]
    }
    set net [$bterm getNet]
    dict set pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [$bterm isSpecial] \
      [expr {$net eq "NULL" ? "" : [$net getName]}] $bpins]
  }
  dict set frame pins $pins

  # macros, taps and endcaps
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$inst getHalo] ne "NULL"} {
      error "frame: [$inst getName] has a halo, which the copy does not carry"
    }
    if {[string match BLOCK* $type] || [string match PAD* $type] || $type eq "RING"} {
      lappend macros [list {*}[frame_placement $inst] [$master getWidth] [$master getHeight]]
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      lappend cells [list {*}[frame_placement $inst] [$inst getSourceType]]
    } elseif {[$inst getPlacementStatus] ne "NONE"} {
      error "frame: [$inst getName] ([$master getName], $type) is placed in the base but is no macro, tap or endcap"
    }
  }
  dict set frame macros $macros
  dict set frame cells $cells

  # supply wiring
  set supplies [dict create]
  foreach name $frame_supplies {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "frame: the base has no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      error "frame: $name has ordinary wiring in the base, which the copy does not carry"
    }
    set swires {}
    foreach swire [$net getSWires] {
      if {[$swire getShield] ne "NULL"} {
        error "frame: $name has shield wiring, which the copy does not carry"
      }
      set shapes {}
      foreach box [$swire getWires] {
        if {[$box getLayerMask]} {
          error "frame: $name has a shape on a mask, which the copy does not carry"
        }
        set shape_type [$box getWireShapeType]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL"} {
            lappend shapes [list block [$via getName] {*}[$box getViaXY] $shape_type]
          } else {
            lappend shapes [list tech [[$box getTechVia] getName] {*}[$box getViaXY] $shape_type]
          }
        } else {
          lappend shapes [list wire [[$box getTechLayer] getName] {*}[frame_corners $box] $shape_type \
            [$box getDirection]]
        }
      }
      lappend swires [list [$swire getWireType] $shapes]
    }
    dict set supplies $name [list [$net getSigType] $swires]
  }
  dict set frame supplies $supplies

  # global connections
  set connects {}
  foreach connect [$block getGlobalConnects] {
    if {[$connect getRegion] ne "NULL"} {
      error "frame: a global connection of the base is bound to a region, which the copy does not carry"
    }
    lappend connects [list [[$connect getNet] getName] [$connect getInstPattern] [$connect getPinPattern]]
  }
  if {![llength $connects]} {
    error "frame: the base has no global connections"
  }
  dict set frame connects $connects

  ord::clear
  return $frame
}

proc copy_frame {frame} {
  global frame_via_fields frame_supplies
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  if {$units != [dict get $frame units]} {
    error "frame: the base has [dict get $frame units] units per micron, the new block $units"
  }
  if {[llength [$block getRows]] || [llength [$block getTrackGrids]] || [llength [$block getVias]]} {
    error "frame: the new block has rows, tracks or vias of its own"
  }

  # outline
  $block setDieArea [odb::Rect {*}[dict get $frame die]]
  $block setCoreArea [odb::Rect {*}[dict get $frame core]]

  # rows
  foreach row [dict get $frame rows] {
    lassign $row name site x y orient direction count spacing
    odb::dbRow_create $block $name [frame_site $site] $x $y $orient $direction $count $spacing
  }

  # tracks
  set track_patterns 0
  foreach grid [dict get $frame tracks] {
    lassign $grid layer columns lines
    set track_grid [odb::dbTrackGrid_create $block [frame_layer $layer]]
    foreach pattern $columns {
      $track_grid addGridPatternX {*}$pattern
    }
    foreach pattern $lines {
      $track_grid addGridPatternY {*}$pattern
    }
    incr track_patterns [expr {[llength $columns] + [llength $lines]}]
  }

  # block vias
  foreach entry [dict get $frame vias] {
    lassign $entry name rule_name params boxes default
    set via [odb::dbVia_create $block $name]
    if {$params ne ""} {
      set via_params [odb::new_dbViaParams]
      lassign $params bottom cut top
      $via_params setBottomLayer [frame_layer $bottom]
      $via_params setCutLayer [frame_layer $cut]
      $via_params setTopLayer [frame_layer $top]
      foreach field $frame_via_fields value [lrange $params 3 end] {
        $via_params set$field $value
      }
      $via setViaParams $via_params
      odb::delete_dbViaParams $via_params
    } else {
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        odb::dbBox_create $via [frame_layer $layer] $x1 $y1 $x2 $y2
      }
    }
    if {$rule_name ne ""} {
      set rule [[ord::get_db_tech] findViaGenerateRule $rule_name]
      if {$rule eq "NULL"} {
        error "frame: no via rule $rule_name in the technology"
      }
      $via setViaGenerateRule $rule
    }
    if {$default} {
      $via setDefault 1
    }
    set copied {}
    foreach box [$via getBoxes] {
      lappend copied [list [[$box getTechLayer] getName] {*}[frame_corners $box]]
    }
    if {[lsort $copied] ne [lsort $boxes]} {
      error "frame: via $name came out with other shapes than in the base"
    }
  }

  # supply nets
  foreach name $frame_supplies {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType [lindex [dict get $frame supplies $name] 0]
  }

  # pins
  set pin_count 0
  set pin_shapes 0
  dict for {name entry} [dict get $frame pins] {
    lassign $entry sig_type io_type special net_name bpins
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      if {$net_name ni $frame_supplies} {
        error "frame: port $name of the base is not in the new netlist"
      }
      set bterm [odb::dbBTerm_create [$block findNet $net_name] $name]
      $bterm setIoType $io_type
      $bterm setSigType $sig_type
    }
    if {$special} {
      $bterm setSpecial
    }
    if {[llength [$bterm getBPins]]} {
      error "frame: port $name already has pins"
    }
    foreach pin $bpins {
      lassign $pin status boxes width spacing
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        odb::dbBox_create $bpin [frame_layer $layer] $x1 $y1 $x2 $y2
        incr pin_shapes
      }
      $bpin setPlacementStatus $status
      if {$width ne ""} {
        $bpin setEffectiveWidth $width
      }
      if {$spacing ne ""} {
        $bpin setMinSpacing $spacing
      }
    }
    incr pin_count
  }
  foreach bterm [$block getBTerms] {
    if {![dict exists [dict get $frame pins] [$bterm getName]]} {
      error "frame: port [$bterm getName] of the new netlist has no pin in the base"
    }
  }

  # macros
  foreach entry [dict get $frame macros] {
    lassign $entry name master_name x y orient status box width height
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "frame: macro $name of the base is not in the new netlist"
    }
    set master [$inst getMaster]
    if {[$master getName] ne $master_name || [$master getWidth] != $width || [$master getHeight] != $height} {
      error "frame: $name is a [$master getName] of [$master getWidth] x [$master getHeight],\
        in the base a $master_name of $width x $height"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    if {[frame_corners [$inst getBBox]] ne $box} {
      error "frame: $name came out at [frame_corners [$inst getBBox]], in the base at $box"
    }
  }

  # taps and endcaps
  foreach entry [dict get $frame cells] {
    lassign $entry name master_name x y orient status box source
    if {[$block findInst $name] ne "NULL"} {
      error "frame: the new netlist already has an instance $name"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "frame: no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
    if {[frame_corners [$inst getBBox]] ne $box} {
      error "frame: $name came out at [frame_corners [$inst getBBox]], in the base at $box"
    }
  }

  # supply wiring
  set counts {}
  foreach name $frame_supplies {
    set net [$block findNet $name]
    set wires 0
    set vias 0
    foreach entry [lindex [dict get $frame supplies $name] 1] {
      lassign $entry wire_type shapes
      set swire [odb::dbSWire_create $net $wire_type]
      foreach shape $shapes {
        switch [lindex $shape 0] {
          wire {
            lassign $shape kind layer x1 y1 x2 y2 shape_type direction
            odb::dbSBox_create $swire [frame_layer $layer] $x1 $y1 $x2 $y2 $shape_type $direction
            incr wires
          }
          block {
            lassign $shape kind via_name x y shape_type
            odb::dbSBox_create $swire [$block findVia $via_name] $x $y $shape_type
            incr vias
          }
          tech {
            lassign $shape kind via_name x y shape_type
            set via [[ord::get_db_tech] findVia $via_name]
            if {$via eq "NULL"} {
              error "frame: no via $via_name in the technology"
            }
            odb::dbSBox_create $swire $via $x $y $shape_type
            incr vias
          }
        }
      }
    }
    set shape_count 0
    foreach entry [lindex [dict get $frame supplies $name] 1] {
      incr shape_count [llength [lindex $entry 1]]
    }
    set copied 0
    foreach swire [$net getSWires] {
      incr copied [llength [$swire getWires]]
    }
    if {$copied != $shape_count} {
      error "frame: $name has $copied shapes after the copy, the base $shape_count"
    }
    lappend counts "$name [llength [$net getSWires]] swires, $wires wires, $vias vias"
  }
  if {[llength [$block getRows]] != [llength [dict get $frame rows]]} {
    error "frame: [llength [$block getRows]] rows after the copy, the base has [llength [dict get $frame rows]]"
  }

  # global connections
  foreach connect [dict get $frame connects] {
    lassign $connect net_name inst_pattern pin_pattern
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "frame: no net $net_name for a global connection of the base"
    }
    set supply {}
    switch [$net getSigType] {
      POWER { set supply -power }
      GROUND { set supply -ground }
    }
    add_global_connection -net $net_name -inst_pattern $inst_pattern -pin_pattern $pin_pattern {*}$supply
  }
  global_connect

  set die [dict get $frame die]
  puts [format "frame: from %s, die %.3f x %.3f um" [dict get $frame file] \
    [expr {([lindex $die 2] - [lindex $die 0]) / double($units)}] \
    [expr {([lindex $die 3] - [lindex $die 1]) / double($units)}]]
  puts "frame: [llength [$block getRows]] rows, [llength [$block getTrackGrids]] track grids\
    with $track_patterns patterns, [llength [$block getVias]] block vias"
  puts "frame: $pin_count pins with $pin_shapes shapes, [llength [dict get $frame macros]] macros,\
    [llength [dict get $frame cells]] taps and endcaps, [llength [dict get $frame connects]] global connections"
  puts "frame: [join $counts {; }]"
}
