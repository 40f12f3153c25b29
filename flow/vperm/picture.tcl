# Picture of a saved vperm stage, for openroad with QT_QPA_PLATFORM=offscreen

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_slice_layout
read_def $::env(DEF)
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
save_image -resolution 0.1 $::env(IMAGE)
