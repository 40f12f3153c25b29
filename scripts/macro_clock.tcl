# The register files' clock against the registers' in a routed slice, at one
# corner (not a check; it measures the macros' scheduled skew).
#
# Environment: CORNER (SS, TT or FF), STAGE (the database to read), SPEF
# (that corner's parasitics, such as sign-off's).

set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/vperm_slice/setup.tcl
set ::clock_tree_built 1
open_stage $::env(STAGE)
read_spef $::env(SPEF)

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "macro_clock.tcl: no clock arrival at [get_full_name $pin]"
  }
  return $value
}
proc summary {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "mean %6.1f earliest %6.1f latest %6.1f" [expr {$sum / [llength $values]}] \
    [lindex $values 0] [lindex $values end]]
}
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro_master} {
    lappend registers [arrival $pin]
  }
}
set macros {}
foreach cell [get_cells -filter "ref_name == $macro_master"] {
  foreach name {rclk wclk} {
    lappend macros [arrival [get_pins [get_full_name $cell]/$name]]
  }
}
if {[llength $macros] != 32 || ![llength $registers]} {
  error "macro_clock.tcl: [llength $macros] macro clock pins and [llength $registers] registers"
}
puts "MACRO_CLOCK $::env(CORNER) registers [llength $registers] [summary $registers]"
puts "MACRO_CLOCK $::env(CORNER) macro pins [llength $macros] [summary $macros]"
