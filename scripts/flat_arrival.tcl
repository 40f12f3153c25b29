# Mean clock arrival of vperm's registers, flat with its eight slices
#
# Reads the netlists, parasitics and constraints as scripts/flat_timing.tcl
# does and prints, for each corner, the mean, earliest and latest arrival
# of clk at the rising-edge registers of each group: the top's, the index
# and source port registers among them, and the slices'. The arrival is the
# one that the constraints' port budgets take, midway between early and
# late. With PORT_DRIVERS=0 the ports have no driving cell, as in the
# hand-off views. Not a check: it informs the clock tree's balance
# (plan, "Clocks, resets and modes").

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc fail {message} {
  puts "ARRIVAL FAIL: $message"
  exit 1
}

# inputs
set inputs {TOP_NETLIST SLICE_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST SLICE_SPEF_SLOW SLICE_SPEF_FAST}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
}

# libraries, SS for setup and hold, FF for hold
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# netlists
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vperm
set slices [get_cells -filter "ref_name == vperm_slice" *]
if {[llength $slices] != 8} {
  fail "[llength $slices] slice instances in the top netlist"
}

# parasitics, each slice's by its instance path
foreach corner {slow fast} {
  set suffix [string toupper $corner]
  read_spef -corner $corner $::env(TOP_SPEF_$suffix)
  foreach slice $slices {
    read_spef -corner $corner -path [get_full_name $slice] $::env(SLICE_SPEF_$suffix)
  }
}

# constraints
set ::SIGNOFF_MODE $mode
set ::no_port_drivers [expr {[info exists ::env(PORT_DRIVERS)] && !$::env(PORT_DRIVERS)}]
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/vperm.sdc
set_propagated_clock [all_clocks]

# registers by group, from the constraints' own measure
set found [::clock_arrival::sinks clk]
if {![dict size $found]} {
  fail "no clock arrival at any register"
}
set groups {}
dict for {corner pins} $found {
  dict for {pin time} $pins {
    set name [get_full_name $pin]
    if {[regexp {^u_slice_\d+/} $name]} {
      dict lappend groups [list slices $corner] $time
    } else {
      dict lappend groups [list top $corner] $time
      if {[string match u_index_input.port_data* $name]} {
        dict lappend groups [list index_ports $corner] $time
      } elseif {[string match u_source_input.port_data* $name]} {
        dict lappend groups [list source_ports $corner] $time
      }
    }
    dict lappend groups [list unit $corner] $time
  }
}
foreach corner [lsort [dict keys $found]] {
  foreach group {unit top index_ports source_ports slices} {
    if {![dict exists $groups [list $group $corner]]} {
      fail "no registers in group $group at $corner"
    }
    set times [dict get $groups [list $group $corner]]
    puts [format "ARRIVAL %-12s %-5s registers %6d mean %7.1f ps earliest %7.1f latest %7.1f" $group $corner \
      [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
