# Scan chain stitching by location, after the first global placement. The
# scan flops are taken in a serpentine over horizontal stripes and cut into
# chains of equal length, so that each chain keeps to one part of the core.
# SDFH has only QN, so every stage inverts the shifted data.

source [file join [file dirname [info script]] nets.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] < $scan_chain_count} {
  error "[llength $flops] scan flops for $scan_chain_count chains"
}

set core [$block getCoreArea]
set stripe_height [expr {([$core yMax] - [$core yMin]) / $scan_stripe_count}]
set order {}
for {set stripe 0} {$stripe < $scan_stripe_count} {incr stripe} {
  set members {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {min(int(($y - [$core yMin]) / $stripe_height), $scan_stripe_count - 1) == $stripe} {
      lappend members [list $x $flop]
    }
  }
  set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
  foreach member [lsort -integer -index 0 $direction $members] {
    lappend order [lindex $member 1]
  }
}

proc connect_port_output {block db port net} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
    return
  }
  if {$driver ne "NULL"} {
    $driver disconnect
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${port}_scan_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

set total [llength $order]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $total / $scan_chain_count}]
  set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
  set previous [port_net $block [format $scan_in_format $chain]]
  for {set index $first} {$index <= $last} {incr index} {
    set flop [lindex $order $index]
    [$flop findITerm SI] connect $previous
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block [$flop getName]_qn]
      [$flop findITerm QN] connect $output
    }
    set previous $output
  }
  connect_port_output $block $db [format $scan_out_format $chain] $previous
  lappend lengths [expr {$last - $first + 1}]
}

# Tie cells and nets left without loads by the old scan outputs go.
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

puts "scan chains: $scan_chain_count, lengths $lengths"
