# Stage checks that stop the flow

# Every warning while the constraints are read is an error, so that a name
# that matches nothing stops the run instead of dropping a constraint. The
# first timing update may fall inside read_sdc, and the kit's FF and SS
# views link with warnings of their own (STA-1122, STA-1140), which we pass.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  set warnings {}
  foreach line [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $text] {
    if {![regexp {^\[WARNING STA-11(22|40)\]} $line]} {
      lappend warnings $line
    }
  }
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings in [file tail $file]:\n[join $warnings \n]"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set text [utl::teeStringEnd]
  if {[regexp -nocase {warning} $text]} {
    error "constraints: check_setup found gaps:\n$text"
  }
}

# Macros placed and fixed inside the die, on the site grid, apart from
# each other, with every M4 pin on an M4 track.
proc check_macros {master_name} {
  set block [ord::get_db_block]
  set core [$block getDieArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set layer [[$block getTech] findLayer M4]
  set tracks [dict create]
  foreach y [[$block findTrackGrid $layer] getGridY] {
    dict set tracks $y 1
  }
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the die"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
      lappend faults "$name at x [$box xMin] off the site grid"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $layer} {
            continue
          }
          set pin_box [$geometry getBox]
          [$inst getTransform] apply $pin_box
          set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
          if {![dict exists $tracks $y]} {
            lappend faults "$name/[[$iterm getMTerm] getName] at y $y off the M4 tracks"
          }
        }
      }
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  if {[llength $faults]} {
    error "macros: [llength $faults] faults:\n[join [lrange $faults 0 19] \n]"
  }
}

# Every supply pin on a net, and each supply net's shapes joined.
proc check_supplies {nets} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on no net"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] supply pins on no net:\n[join [lrange $faults 0 19] \n]"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} result] || $result != 1} {
      error "supplies: the grid of $net is not joined: $result"
    }
  }
}
