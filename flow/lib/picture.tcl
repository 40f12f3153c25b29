# Picture of a saved stage, for openroad with QT_QPA_PLATFORM=offscreen

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_layouts [split $::env(MACROS) " "]
read_def $::env(DEF)
# Wires cover everything else at this scale, so the picture leaves them out
# and shows the cells and macros as placed. Nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.05}]
save_image -resolution $resolution $::env(IMAGE)
