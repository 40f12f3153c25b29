# Scan chains of the top, stitched by location after the first global
# placement. The clk flops go on chains 0 to 7 between the last slice's
# scan_out and the port, so that every slice pin stays on the net that the
# RTL gives it, as the equivalence checks compare them. The cfg_clk flops
# form chain 8 to scan_out[8]. SDFH has only QN, so every stage inverts the
# shifted data.

source [file join $flow_dir scan nets.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops in a serpentine over horizontal stripes, from south to north.
proc serpentine {flops stripe_count} {
  set core [[ord::get_db_block] getCoreArea]
  set stripe_height [expr {([$core yMax] - [$core yMin]) / $stripe_count}]
  set order {}
  for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
    set members {}
    foreach flop $flops {
      lassign [$flop getLocation] x y
      if {min(int(($y - [$core yMin]) / $stripe_height), $stripe_count - 1) == $stripe} {
        lappend members [list $x $flop]
      }
    }
    set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -integer -index 0 $direction $members] {
      lappend order [lindex $member 1]
    }
  }
  return $order
}

# Chains a list of flops from a net and returns the net of the last output.
proc chain_flops {block flops previous} {
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block [$flop getName]_qn]
      [$flop findITerm QN] connect $output
    }
    set previous $output
  }
  return $previous
}

set clk_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] ne "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch $port {
    clk     { lappend clk_flops $inst }
    cfg_clk { lappend cfg_flops $inst }
    default { error "scan flop [$inst getName] has no clock port" }
  }
}

# chains 0 to 7, behind the last slice
set last_slice [$block findInst u_slice_7]
if {$last_slice eq "NULL"} {
  error "no u_slice_7"
}
set order [serpentine $clk_flops $scan_stripe_count]
set total [llength $order]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $total / $scan_chain_count}]
  set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
  set slice_output [$last_slice findITerm "scan_out\[$chain\]"]
  set port [port_net $block "scan_out\[$chain\]"]
  if {[$slice_output getNet] ne $port} {
    error "u_slice_7 scan_out\[$chain\] is not on its port"
  }
  $slice_output disconnect
  set start [odb::dbNet_create $block u_slice_7_scan_out_$chain]
  $slice_output connect $start
  set output [chain_flops $block [lrange $order $first $last] $start]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_${chain}_scan_buffer]
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $port
  lappend lengths [expr {$last - $first + 1}]
}

# chain 8, in place of the tie that holds scan_out[8] low
set chain 8
set output [chain_flops $block [serpentine $cfg_flops $scan_stripe_count] [port_net $block "scan_in\[$chain\]"]]
set port [port_net $block "scan_out\[$chain\]"]
foreach iterm [$port getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_${chain}_scan_buffer]
[$buffer findITerm A] connect $output
[$buffer findITerm Y] connect $port
lappend lengths [llength $cfg_flops]

# The slices' scan enables get a net of their own behind one buffer, so
# that repair can run them straight to the eight pins rather than through
# the tree of the top's scan flops.
set scan_enable_net [port_net $block scan_en]
set slice_enable_net [odb::dbNet_create $block scan_en_slices]
set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] scan_en_slices_buffer]
[$buffer findITerm A] connect $scan_enable_net
[$buffer findITerm Y] connect $slice_enable_net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set enable [$inst findITerm scan_en]
    $enable disconnect
    $enable connect $slice_enable_net
  }
}

# Tie cells and nets left without loads go.
# The spare clusters' ties and the revision ties stay, though some have
# their outputs open on purpose.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [regexp {^(spare_|u_revision)} [$inst getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect

puts "scan chains: [expr {$scan_chain_count + 1}], top lengths $lengths"
