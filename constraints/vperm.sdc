# vperm, modes func and shift (ps, fF)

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
    error "vperm.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1111
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take 10%. They are
# instances only where the slices are timed flat.
if {[llength [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_64x64"]]} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
}

# test mode
if {$mode eq "func"} {
    # Functional mode: the scan muxes select functional data.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: the scan muxes select the chains.
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# The hand-off timing views are written with ::no_port_drivers set to 1, since
# a view would count the clock driver into every arc.
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# west: source and index
set west_in [get_ports {src_valid src_last src_data* idx_valid idx_last idx_sew* idx_gen idx_data*}]
set_input_delay {*}$outside -max 400 $west_in
set_input_delay {*}$outside -min 0 $west_in

# The layout times the west inputs with the budget alone. Flat timing counts
# them from the mean arrival over the whole unit, slices included, which at
# FF lay 1.7 ps (base) and 5.9 ps (final revision) after the top's own mean
# in release 1.0, and 3.9 ps before it (base) and 4.3 ps after it (final)
# in release 1.1 (plan, "Port budgets and hold"). The repair's hold margin
# of 10 ps covers those few ps, and flat hold at FF is +10.5 and +10.6 ps
# in release 1.1. An earlier layout padded these inputs 22 ps beyond the
# budget while the slices' registers were clocked ahead of the top's at FF
# by 15 to 28 ps, which is no longer so.

# The readies have no budget of their own. The read ports that take them are
# adjacent, as for the inputs, so they get the same 400 ps.
set west_out [get_ports {src_ready idx_ready}]
set_output_delay {*}$outside -max 400 $west_out
set_output_delay {*}$outside -min 0 $west_out

# east: result
set east_out [get_ports {res_valid res_last res_data*}]
set_output_delay {*}$outside -max 560 $east_out
set_output_delay {*}$outside -min 0 $east_out

# south: register port
set cfg_in [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -max 4000 $cfg_in
set_input_delay {*}$cfg_outside -min 0 $cfg_in
set cfg_out [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -max 4000 $cfg_out
set_output_delay {*}$cfg_outside -min 0 $cfg_out

# scan
# Chains 0 to 7 run on clk through the slices, chain 8 on cfg_clk.
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 400 $scan_clk_in
set_input_delay {*}$outside -min 0 $scan_clk_in
set_output_delay {*}$outside -max 400 $scan_clk_out
set_output_delay {*}$outside -min 0 $scan_clk_out
set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[8]}]
if {$mode eq "layout"} {
    set_input_delay {*}$outside -max 400 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# resets
# Each reset has a delay of 0 against its own clock so that every input has
# one. The bounds below replace the checks that this delay would start.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]

# rst_n clears only the two flops of its synchronizer and the two of the
# register port front end's synchronizer on cfg_clk, asynchronously, and the
# release is retimed in each. We bound the wire to about one clk period rather
# than cut it, so that layout keeps it short; the front end's next flop reads
# the cleared output one cfg_clk period later.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n clears the synchronizer of the cfg_clk domain in the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports cfg_rst_n]

# crossings between clk and cfg_clk
# Requests and answers cross as toggles through two-flop synchronizers, and the
# address, data and read data that they qualify are held stable until the
# toggle has been seen. Bounded to 1000 ps, the held words settle before the
# synchronized toggle uses them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# The other direction, bounded for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
