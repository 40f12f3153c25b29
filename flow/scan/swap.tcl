# Scan flop swap: each plain flop becomes its scan twin of the same drive
# and threshold voltage, with SE on the scan enable port and SI left open
# until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] nets.tcl]

proc pin_net {inst name} {
  set iterm [$inst findITerm $name]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

set scan_enable_net [port_net $block $scan_enable_port]

# DFFHQx4 and DFFLQx4 have Q, their twins only QN: an inverter restores Q.
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)(x[1-4])_ASAP7_75t_(R|L|SL)$} $master -> edge inverted drive vt]} {
    continue
  }
  set skip 0
  foreach pattern $scan_skip_patterns {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend swaps [list $inst SDF${edge}${drive}_ASAP7_75t_$vt [expr {$inverted eq ""}] $vt]
  }
}

set swapped 0
foreach swap $swaps {
  lassign $swap inst twin_name needs_inverter vt
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name"
  }
  set name [$inst getName]
  set data [pin_net $inst D]
  set clock [pin_net $inst CLK]
  set output [pin_net $inst [expr {$needs_inverter ? "Q" : "QN"}]]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable_net
  if {$needs_inverter} {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output
  } elseif {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"
