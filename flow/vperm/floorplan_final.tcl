# vperm floorplan of the final netlist in the base's frozen frame

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/lib/frame.tcl

# The base database is read before anything else, and the stage must never
# write over it.
if {![info exists ::env(BASE_FLOORPLAN)]} {
  error "BASE_FLOORPLAN must name the base floorplan database"
}
set base_floorplan [file normalize $::env(BASE_FLOORPLAN)]
if {$base_floorplan eq [file normalize [stage_dir floorplan]/$design.odb]} {
  error "BASE_FLOORPLAN is the database that this stage writes"
}
set frame [read_frame $base_floorplan]

read_slice_layout
read_slice_timing
read_verilog $netlist
link_design $design
copy_frame $frame

# scan flops
set scan_enable_port scan_en
set scan_skip_patterns {*sync*}
source $flow_dir/scan/swap.tcl

save_stage floorplan
