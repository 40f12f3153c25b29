# vperm_slice: mean clock arrival at its registers, at the slow corner, for
# the top's clock tree
#
# The slow timing view gives the tree builder the slice's insertion delay as
# its max_clock_tree_path, the latest of its registers' clock arrivals. The
# port budgets and flat timing take the mean arrival over the registers,
# which lay 22 ps (base) and 29 ps (final revision) below that at SS in the
# layouts of commit 1b0ecd8, so a tree balanced to the view clocked the
# slices' registers about that much ahead of the top's. The top's clock
# stage balances to this mean instead (plan, "Clocks, resets and modes").
#
# Writes views/vperm_slice_slow.arrival: one line, "clk MEAN_PS REGISTERS".
# Reads the wires that the slow view's session extracted, with the same port
# settings as the views.

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set views [stage_dir views]
set spef $views/${design}_slow.spef
if {![file readable $spef]} {
  puts "ARRIVAL FAIL: no extracted wires at $spef"
  exit 1
}

set ::no_port_drivers 1
set ::clock_tree_built 1
open_stage $::env(VIEW_STAGE)
read_spef $spef

set mean [mean_clock_arrival clk]
set registers [llength [all_registers -rise_clock clk -edge_triggered -clock_pins]]
if {![string is double -strict $mean] || $mean <= 0.0 || $registers == 0} {
  puts "ARRIVAL FAIL: mean clock arrival '$mean' over $registers registers"
  exit 1
}
set out [open $views/${design}_slow.arrival w]
puts $out [format "clk %.3f %d" $mean $registers]
close $out
puts [format "mean clock arrival of clk at SS: %.3f ps over %d registers" $mean $registers]
