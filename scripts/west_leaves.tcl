# The clock leaves of the top's west port registers: for each leaf net that
# clocks port registers, its registers, their bounding box, and how far the
# leaf's buffer stands outside that box (not a check; it measures the
# placement of those leaf buffers).
#
# Environment: STAGE (the database to read), OUT (a report file).

set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/vperm/setup.tcl
read_slice_layout
load_stage $::env(STAGE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_(index|source)_input\.port_} [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  dict lappend leaves [[$clock getNet] getName] $inst
}
if {![dict size $leaves]} {
  error "west_leaves.tcl: no west port registers in $::env(STAGE)"
}
set report [open $::env(OUT) w]
puts $report [format "%-28s %5s %-34s %-20s %8s" leaf flops "registers' box (um)" "buffer (um)" outside]
set inside 0
set worst 0.0
set total 0
dict for {name flops} $leaves {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  if {$driver eq ""} {
    error "west_leaves.tcl: leaf $name has no driver"
  }
  set box [$driver getBBox]
  set bx [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set by [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set dx [expr {$bx < $x0 ? $x0 - $bx : ($bx > $x1 ? $bx - $x1 : 0.0)}]
  set dy [expr {$by < $y0 ? $y0 - $by : ($by > $y1 ? $by - $y1 : 0.0)}]
  set outside [expr {$dx + $dy}]
  if {$outside == 0.0} {
    incr inside
  }
  set worst [expr {max($worst, $outside)}]
  incr total
  puts $report [format "%-28s %5d %-34s %-20s %8.1f" $name [llength $flops] \
    [format "%.1f-%.1f x %.1f-%.1f" $x0 $x1 $y0 $y1] [format "%.1f, %.1f" $bx $by] $outside]
}
puts $report [format "WEST LEAVES %d, buffer within the registers' box %d, farthest outside %.1f um" $total $inside $worst]
close $report
puts [exec tail -n 1 $::env(OUT)]
