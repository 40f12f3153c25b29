# Timing of the nets that the metal change would tap, on the base top's
# last database with sign-off's extracted wires at SS, for the timing-driven
# placement of the change (flow/metal/plan.py). For each net, one line for
# each clock that launches a path through its driver into a clk register:
#
#   tap NET DRIVER_MASTER LAUNCH_CLOCK CAPTURE_CLOCK ARRIVAL_PS LATENCY_PS SLACK_PS
#
# with the path's arrival at the driver pin and the clock arrival at the
# launching register (the latency). Paths between the two clocks are timed
# without clock latency, as the constraints' maximum delays ask, and paths
# within one clock with it. A net that reaches no clk register through its
# driver (a cfg_clk address bit that only the front end reads, say) is
# timed on its worst path into cfg_clk registers. Then one line
#
#   base NET WORST_LOAD_SLACK_PS LOADS
#   slew NET WORST_LOAD_SLEW_PS
#
# with the worst setup slack and the worst slew at the net's loads. Then the clock arrival at
# each spare flop and at the read hold register that the change feeds:
#
#   clock PIN ARRIVAL_PS
#
# and the required times of one clk path of each launch clock:
#
#   required LAUNCH_CLOCK ENDPOINT_CLOCK_ARRIVAL_PS REQUIRED_PS
source [file join [file dirname [file dirname [file normalize [info script]]]] vperm setup.tcl]

set ::clock_tree_built 1
open_stage $::env(TIMED_STAGE)
read_spef $::env(PARASITICS)/SS.spef
set_case_analysis 0 [get_ports scan_en]

set out [open $::env(TAP_TIMING).new w]
set names [open $::env(TAP_NETS)]
set wanted [lsearch -all -inline -not [split [read $names] "\n"] ""]
close $names
if {![llength $wanted]} {
  error "metal taps: no nets in $::env(TAP_NETS)"
}
set required_seen [dict create]
foreach name $wanted {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "metal taps: no net $name"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "metal taps: net $name has [llength $driver] drivers"
  }
  set master [get_property [get_cells -of_objects $driver] ref_name]
  set driver_name [get_full_name $driver]
  set found 0
  foreach launch {clk cfg_clk} {
    set paths [find_timing_paths -from [get_clocks $launch] -through $driver -to [get_clocks clk] \
      -path_delay max -group_path_count 1]
    set to_clk [llength $paths]
    set capture clk
    if {!$to_clk} {
      set capture cfg_clk
      set paths [find_timing_paths -from [get_clocks $launch] -through $driver -to [get_clocks cfg_clk] \
        -path_delay max -group_path_count 1]
    }
    foreach path $paths {
      set arrival ""
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $driver_name} {
          set arrival [get_property $point arrival]
        }
      }
      if {$arrival eq ""} {
        error "metal taps: the path through $driver_name does not list it"
      }
      set start_cell [get_cells -of_objects [get_property $path startpoint]]
      set start_clock [get_pins -of_objects $start_cell -filter "is_register_clock"]
      if {[llength $start_clock] != 1} {
        error "metal taps: no clock pin at the start of the path through $driver_name"
      }
      puts $out [format "tap %s %s %s %s %.3f %.3f %.3f" $name $master $launch $capture $arrival \
        [get_property $start_clock arrival_max_rise] [get_property $path slack]]
      incr found
      if {!$to_clk} {
        continue
      }
      if {![dict exists $required_seen $launch]} {
        set endpoint [get_property $path endpoint]
        set cell [get_cells -of_objects $endpoint]
        set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
        if {[llength $clock_pin] == 1} {
          dict set required_seen $launch 1
          puts $out [format "required %s %.3f %.3f" $launch [get_property $clock_pin arrival_max_rise] \
            [get_property $path required]]
        }
      }
    }
  }
  if {!$found} {
    error "metal taps: no path through $driver_name"
  }
  set worst ""
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach load $loads {
    set slack [get_property $load slack_max]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "metal taps: no timed load on $name"
  }
  puts $out [format "base %s %.3f %d" $name $worst [llength $loads]]
  # the net's worst slew at its loads now
  set slew 0
  foreach load $loads {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $load $property]
      if {$value > $slew} {
        set slew $value
      }
    }
  }
  puts $out [format "slew %s %.3f" $name $slew]
}
foreach launch {clk cfg_clk} {
  if {![dict exists $required_seen $launch]} {
    error "metal taps: no required time of a path launched by $launch"
  }
}
set clocked 0
foreach pin [get_pins -quiet {spare_*_flop_*/CLK u_registers.read_hold*/CLK}] {
  puts $out [format "clock %s %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  incr clocked
}
if {!$clocked} {
  error "metal taps: no spare flop clock pins"
}
close $out
file rename -force $::env(TAP_TIMING).new $::env(TAP_TIMING)
