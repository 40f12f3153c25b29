# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR
lassign $argv top out_dir
set root [file normalize [file join [file dirname [info script]] ..]]
# SYNTH_RTL_DIR points at a patched copy of rtl/ (the final revision)
if {[info exists ::env(SYNTH_RTL_DIR)]} {
    set rtl_dir [file normalize $::env(SYNTH_RTL_DIR)]
} else {
    set rtl_dir $root/rtl
}
file mkdir $out_dir

# libraries and views
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(SYNTH_WIRE_RC)

# cells
# Scan flops come in during layout, and flops without a scan twin (DFFHQx4,
# DFFLQx4) would block the swap to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}
set_thread_count $::env(SYNTH_THREADS)

# registers
# Every register of the RTL keeps its name and value, so that the RTL check of
# sign-off and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
if {$top eq "vperm"} {
    set_reset_inputs {rst_n cfg_rst_n}
} else {
    set_reset_inputs rst_n
}

# sources
set sources [list $rtl_dir/vperm_pkg.sv $rtl_dir/$top.sv]
if {$top eq "vperm"} {
    lappend sources $rtl_dir/vperm_slice.sv $rtl_dir/vperm_revision.sv
    read_rtl -blackbox vperm_slice
    # ID's revision field stays a black box, so that no constant of it is
    # folded into the read logic; its tie cells are added to the netlist
    # below.
    read_rtl -blackbox vperm_revision
}
read_rtl -top $top -library_dir $rtl_dir {*}$sources

# constraints
read_sdc -read_dir /opt/signoff $root/constraints/$top.sdc

# The instantiated clock gates stay, also those held open.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICGx*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# build
synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
report_memories > $out_dir/memories.txt

# counts
set all 0
set logic 0
set lvt 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    incr all
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    if {[string match *_SL $name]} {
        incr slvt
    } elseif {[string match *_L $name]} {
        incr lvt
    }
    if {![get_property $cell is_buffer] && ![string match TIE* $name]} {
        incr logic
    }
}
set counts [open $out_dir/counts.txt w]
puts $counts "cells $all"
puts $counts "cells_without_buffers_and_ties $logic"
puts $counts [format "lvt_share %.3f" [expr {double($lvt) / max($all, 1)}]]
puts $counts [format "slvt_share %.3f" [expr {double($slvt) / max($all, 1)}]]
puts $counts [format "area_um2 %.1f" $area]
puts $counts [format "worst_slack_ps %.1f" [worst_slack -max]]
close $counts

# netlist
write_netlist $out_dir/synth.v

# The revision wrapper of the top: for each bit of REVISION (from the
# package) the tie cell of its value drives the bit, and a tie cell of the
# other value stands beside it with its output open, so that a metal change
# can set the bit. The layout keeps both by name (u_revision.*).
if {$top eq "vperm"} {
    set package [open $rtl_dir/vperm_pkg.sv]
    set text [read $package]
    close $package
    if {![regexp {localparam logic \[7:0\] REVISION = 8'h([0-9a-fA-F]{2});} $text -> hex]} {
        error "no REVISION in $rtl_dir/vperm_pkg.sv"
    }
    set value [scan $hex %x]
    set netlist [open $out_dir/synth.v a]
    puts $netlist "\n// revision wrapper, REVISION 8'h$hex, written by tools/synth.tcl"
    puts $netlist "module vperm_revision (revision);"
    puts $netlist "  output \[7:0\] revision;"
    for {set bit 0} {$bit < 8} {incr bit} {
        set high [expr {($value >> $bit) & 1}]
        set used [expr {$high ? "high" : "low"}]
        set open [expr {$high ? "low" : "high"}]
        set cells {high TIEHIx1_ASAP7_75t_L.H low TIELOx1_ASAP7_75t_L.L}
        lassign [split [dict get $cells $used] .] used_cell used_pin
        lassign [split [dict get $cells $open] .] open_cell open_pin
        puts $netlist "  $used_cell bit${bit}_$used (.${used_pin}(revision\[$bit\]));"
        puts $netlist "  $open_cell bit${bit}_$open (.${open_pin}());"
    }
    puts $netlist "endmodule"
    close $netlist
}
