# Kit, libraries and stage databases shared by every block's flow

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set repo_dir [file dirname $flow_dir]

# The place-and-route tool's own commands stand behind procs in tools/.
source $repo_dir/tools/layout_hooks.tcl

# threads
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# corner and threshold voltages; layout runs at SS, views at each corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set vt_tags {R L SL}
set vt_names {RVT LVT SLVT}

proc read_layouts {macros} {
  global platform_dir vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

proc read_corner_libraries {macros corner {scene ""}} {
  global lib_dir vt_names
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $vt_names {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$options [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty {*}$options $lib_dir/$macro.lib
  }
}

proc read_libraries {macros} {
  global corner
  read_corner_libraries $macros $corner
}

# Repair behind the tree sees the slow corner for setup and the fast one
# for hold in one session.
proc read_repair_libraries {macros} {
  define_corners slow fast
  read_corner_libraries $macros SS slow
  read_corner_libraries $macros FF fast
}

# Cells that the kit bars for pin access, and flops without a scan twin.
# Scan flops and clock gates come only from the scan swap and the RTL.
proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}

proc read_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Wires extracted from the routed layout, handed to the timer as SPEF
proc read_extracted_wires {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc stage_dir {stage} {
  global build_dir
  return $build_dir/$stage
}

proc save_stage {stage} {
  global design
  set dir [stage_dir $stage]
  file mkdir $dir
  write_db $dir/$design.odb
  write_def $dir/$design.def
  write_verilog $dir/$design.v
}

proc load_stage {stage} {
  global design
  read_db [stage_dir $stage]/$design.odb
}
