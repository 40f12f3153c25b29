# vperm_slice, modes func and shift (ps, fF)

# mode
# Sign-off names the mode. The layout flow names none, and then scan_en stays
# free so that repair sees the shift paths at the functional period.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode layout
}
if {$mode ni {func shift layout}} {
    error "vperm_slice.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1111
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# test mode
if {$mode eq "func"} {
    # Functional mode: the scan muxes select functional data.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: the scan muxes select the chain.
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# Timing views for the top are written with ::no_port_drivers set to 1, since a
# view would count the clock driver into every arc.
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# source in, west, and out, east
# A beat comes from the previous slice's write register (or the top's source
# port register) across one channel, and goes straight into the next one.
# Its earliest change is 50 ps after the mean arrival (plan, "Port budgets
# and hold"): at the top of release 1.0 these pins met the slices' hold
# requirement by at least 35.5 ps at FF with a budget of 35 ps, so 15 ps
# more leaves at least 20 ps there.
set source_in [get_ports {src_in_valid src_in_last src_in_half src_in_beat* src_in_data*}]
set_input_delay {*}$outside -max 250 $source_in
set_input_delay {*}$outside -min 50 $source_in
set source_out [get_ports {src_out_valid src_out_last src_out_half src_out_beat* src_out_data*}]
set_output_delay {*}$outside -max 250 $source_out
set_output_delay {*}$outside -min 0 $source_out

# deal, result and control, north
# These come from or go to the top's registers in its west, east and south
# strips, so 450 ps (40%) leaves the wire across the top.
# Their earliest change is 35 ps after the mean arrival: at the top of
# release 1.0 they met the slices' hold requirement by at least 31.7 ps at
# FF with a budget of 20 ps, so 15 ps more leaves at least 16 ps there.
set north_in [get_ports {rst_n deal_valid deal_last deal_gen deal_half deal_sew* deal_element* deal_range* res_ready ctl_mode* slice_id*}]
set_input_delay {*}$outside -max 450 $north_in
set_input_delay {*}$outside -min 35 $north_in
set north_out [get_ports {deal_credit res_valid res_last res_data* ctl_replay ctl_release}]
set_output_delay {*}$outside -max 450 $north_out
set_output_delay {*}$outside -min 0 $north_out

# scan
# The chains run from slice to slice, like the source.
set_input_delay {*}$outside -max 250 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$mode eq "layout"} {
    set_input_delay {*}$outside -max 450 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
