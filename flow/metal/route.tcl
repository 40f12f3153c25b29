# Metal-only ECO: the changed nets routed with every other wire held
source [file join [file dirname [file dirname [file normalize [info script]]]] vperm setup.tcl]
source $flow_dir/metal/nets.tcl

set out_dir $::env(METAL_DIR)
file mkdir $out_dir
read_slice_layout
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

set changed [read_net_list $::env(CHANGED_NETS)]
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    error "metal ECO: changed net $name is not in $::env(PATCHED_DEF)"
  }
}

# The router moves routed neighbours to make way, whatever their wire type.
# Every other net therefore becomes a special net, its wires and vias
# copied into special wires, which the router only avoids.
set held 0
set held_shapes 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal ECO: $held nets held with $held_shapes shapes, [llength $changed] to route"

# Sum of every special shape, to show that the router left them alone
proc special_sum {block} {
  set count 0
  set sum 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr count
        incr sum [expr {[$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
      }
    }
  }
  return [list $count $sum]
}
set before [special_sum $block]

# route
set bottom_layer $::env(METAL_BOTTOM_LAYER)
set top_layer $::env(METAL_TOP_LAYER)
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -guide_file $out_dir/route.guide
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out_dir/drc_route.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)

# checks
set faults {}
if {[special_sum $block] ne $before} {
  lappend faults "held wires changed in routing ($before before, [special_sum $block] after)"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend faults "net $name has no wire"
  }
  set upper [upper_layers $net $top_level]
  if {[llength $upper]} {
    lappend faults "net $name was routed on $upper"
  }
}
detailed_route -check_only -output_drc $out_dir/drc.rpt
set violations [llength [[$block findMarkerCategory DRC] getAllMarkers]]
if {$violations} {
  lappend faults "$violations routing violations, see $out_dir/drc.rpt"
}
set wiring_faults [count_wiring_faults]
if {$wiring_faults} {
  lappend faults "$wiring_faults wiring faults"
}
write_def $out_dir/$design.def
if {[llength $faults]} {
  error "metal ECO: [join $faults "; "]"
}
