# The top's hold at the slices' input pins at FF, by pin group (not a check;
# it measures the margins behind the slice's minimum input delays).
#
# The top's last database with the FF corner alone, the slices' fast view,
# sign-off's FF parasitics and the functional mode.
#
# Environment: STAGE (the database to read), SPEF (sign-off's FF.spef of
# the top), SLICE_VIEWS.

set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/vperm/setup.tcl
set corner FF
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set slice_lib $slice_views/${slice_master}_fast.lib
read_slice_timing
load_stage $::env(STAGE)
read_sdc $sdc_file
read_spef $::env(SPEF)
foreach {name patterns} {
  source_in {u_slice_*/src_in_*}
  north {u_slice_*/deal_* u_slice_*/res_ready u_slice_*/ctl_mode* u_slice_*/slice_id* u_slice_*/rst_n}
  scan {u_slice_*/scan_in*}
} {
  set pins [get_pins -filter "direction == input" $patterns]
  set worst ""
  set where ""
  set timed 0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack > 1e6} {
      continue
    }
    incr timed
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    error "boundary_hold.tcl: no timed pin among [llength $pins] $name pins"
  }
  puts [format "BOUNDARY %-10s pins %4d timed %4d worst hold at FF %.1f ps at %s" $name [llength $pins] $timed $worst $where]
}
