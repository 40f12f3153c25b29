# vperm: the gather unit's top level, with eight vperm_slice partitions
kind = "block"
kit = "asap7"

# ceiling: twice the top's own estimate of 14,000 cells
cells = 28000

[limits]
# the 3% static drop of the specification, shared with vperm_slice (1.0%)
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# main clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# register port clock, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# west edge: source and index inputs, read ports adjacent
[[timing.port]]
name = ["src_valid", "src_last", "src_data*", "idx_valid", "idx_last", "idx_sew*", "idx_gen", "idx_data*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# east edge: results, write-back crosses the core
[[timing.port]]
name = ["res_valid", "res_last", "res_data*"]
modes = ["func"]
output_ns = [0.0, 0.56]

# south edge: register port on cfg_clk
[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# conflict-free latency, index beat to its result
[[goal]]
figure = "bench_latency_cycles"
max = 9

# conflict-free result rate
[[goal]]
figure = "bench_result_bits_per_cycle"
min = 512

# cycles to load a 64-beat group
[[goal]]
figure = "bench_load_cycles"
max = 64

# frozen outline, 439.074 x 209.520 um, about 2:1, channels under 12 um
[[goal]]
figure = "die_area_um2"
min = 91900
max = 92000
