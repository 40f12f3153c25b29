# The metal change's final DEF as a database, netlist and DEF of the stage,
# for the hand-off views and the targets
source [file join [file dirname [file dirname [file normalize [info script]]]] vperm setup.tcl]

read_slice_layout
read_def $::env(FINAL_DEF)
save_stage final
