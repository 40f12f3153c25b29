# vperm power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 pairs, VSS 1.28 um east of VDD, five to a column. The pairs stand
# centred on each slice, with every strap on an M7 track.
set strap_width 1.024
set strap_spacing 0.256
set m7_offset 0.016
set m7_pitch 0.064
set first_vdd [expr {$west_x + $slice_width / 2 - 2 * $strap_pitch - ($strap_width + $strap_spacing) / 2}]
set first_vdd [expr {$m7_offset + [snap [expr {$first_vdd - $m7_offset}] $m7_pitch]}]
set strap_offset [expr {fmod($first_vdd, $strap_pitch)}]
puts [format "M7 straps: VDD at x = %.3f + %.3f k um" $strap_offset $strap_pitch]

# Rails, M5 and M6 straps in the strips, M7 straps over everything, with
# the M7 straps as supply pins. pdngen's M6 to M7 vias stand closer than
# the rules allow, hence the cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# The slices' M6 straps are their supply pins, joined where the M7 straps
# cross them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# We keep the top's M6 straps off the rows of slices for the time of pdngen.
# In the channels they would take the heights that the source uses from
# one slice to the next.
set m6 [[$block getTech] findLayer M6]
set row_blockages {}
foreach y [list $south_y $north_y] {
  lappend row_blockages [odb::dbObstruction_create $block $m6 0 [expr {round($y * $units)}] \
    [expr {round($die_width * $units)}] [expr {round(($y + $slice_height) * $units)}]]
}
pdngen
foreach blockage $row_blockages {
  odb::dbObstruction_destroy $blockage
}
