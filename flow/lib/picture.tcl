# Picture of a saved stage, for openroad with QT_QPA_PLATFORM=offscreen

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_layouts [split $::env(MACROS) " "]
read_def $::env(DEF)
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.05}]
save_image -resolution $resolution $::env(IMAGE)
