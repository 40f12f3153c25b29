# Picture of a saved vperm stage, for openroad with QT_QPA_PLATFORM=offscreen

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_slice_layout
read_def $::env(DEF)

# Signal wires would cover everything at this scale, so only the supply
# straps stay: the M7 pairs north to south over the slices, the M6 straps
# east to west. Nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution $::env(IMAGE)
