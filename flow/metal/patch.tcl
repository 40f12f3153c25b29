# Metal-only ECO: the connection edits on the start database
source [file join [file dirname [file dirname [file normalize [info script]]]] vperm setup.tcl]
source $flow_dir/metal/nets.tcl

set out_dir $::env(METAL_DIR)
file mkdir $out_dir
read_db $::env(START_DB)
set block [ord::get_db_block]

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins PIN/[$bterm getName]
  }
  return [lsort $pins]
}

# cells, connections and upper wires before the edits
set top_level [[[ord::get_db_tech] findLayer $::env(METAL_TOP_LAYER)] getRoutingLevel]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set nets [dict create]
set upper [dict create]
foreach net [$block getNets] {
  dict set nets [$net getName] [net_pins $net]
  dict set upper [$net getName] [upper_layers $net $top_level]
}

# The edits see the block as $block. They may connect and disconnect pins
# and create nets, but add, remove, move or resize no cell.
source $::env(EDITS)

set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend faults "cell $name was added"
  } elseif {[dict get $cells $name] ne [cell_state $inst]} {
    lappend faults "cell $name changed from [dict get $cells $name] to [cell_state $inst]"
  }
}
if {[llength [$block getInsts]] != [dict size $cells]} {
  lappend faults "[expr {[dict size $cells] - [llength [$block getInsts]]}] cells fewer than at the start"
}

# changed nets
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $nets $name] && [dict get $nets $name] eq [net_pins $net]} {
    continue
  }
  if {[$net isSpecial]} {
    lappend faults "supply net $name changed its connections"
    continue
  }
  if {[dict exists $upper $name] && [llength [dict get $upper $name]]} {
    lappend faults "net $name has wires on [dict get $upper $name], which the ECO keeps"
  }
  lappend changed $net
}
set removed {}
foreach name [dict keys $nets] {
  if {[$block findNet $name] ne "NULL"} {
    continue
  }
  if {[llength [dict get $upper $name]]} {
    lappend faults "removed net $name had wires on [dict get $upper $name], which the ECO keeps"
  }
  lappend removed $name
}
if {[llength $faults]} {
  error "metal ECO: [join $faults "; "]"
}
if {![llength $changed]} {
  error "metal ECO: the edits in $::env(EDITS) change no net"
}

# Changed nets lose all their wire, which may touch pins that left them.
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set list [open $out_dir/changed.nets w]
foreach net $changed {
  puts $list [$net getName]
}
close $list
puts "metal ECO: [llength $changed] changed nets, [llength $removed] removed ([join $removed])"
write_def $out_dir/$design.def
