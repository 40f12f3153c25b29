include = "signoff/vperm.limits.toml"
design = "designs/vperm_final.json"

# The final revision of the top: the RTL with eco/rtl.patch, laid out in
# the base's floorplan database with the final revision's slices.
[files]
synth = "build/final/vperm/synth/synth.v"
def = "build/final/vperm/final/final.def"
gds = "build/final/vperm/final/final.gds"

# Outline, pins and their order as the base froze them. Slice places, taps,
# rows, tracks and the supply wiring are compared with the base's floorplan
# by scripts/check_frame.py (make final-check).
[frozen]
start = "build/vperm/floorplan/vperm.def"
keep = ["outline", "pins", "pin_order"]
reason = "the final revision must keep the base's outline and pins, so that both revisions fit the same place in the core"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "vperm_slice"
lef = "build/final/vperm_slice/views/vperm_slice.lef"
gds = "build/final/vperm_slice/final/final.gds"
lib = { slow = "build/final/vperm_slice/views/vperm_slice_slow.lib", typical = "build/final/vperm_slice/views/vperm_slice_typical.lib", fast = "build/final/vperm_slice/views/vperm_slice_fast.lib" }
report = "build/signoff/vperm_slice_final/report.json"

[[mode]]
name = "func"
sdc = ["constraints/vperm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vperm.sdc"]

# The bench holds twelve runs at most. The final revision's workload of
# generated gathers takes the place of the models run in the first, whose
# figures the goals read, and the models run, the two random runs and the
# other runs of generated gathers form a second bench of the same testbench,
# with the runs of REPLAYs.lost.
[[extra_bench]]
top = "vperm_tb"
files = ["build/final/src/tb/vperm_ref.sv", "build/final/src/tb/vperm_tb.sv"]
plusargs = ["+test=random +seed=10", "+test=random +seed=11", "+test=generated +seed=15", "+test=generated_release +seed=16", "+test=generated_range +seed=17", "+test=generated_patterns +seed=18", "+test=generated_random +seed=19", "+test=generated_random +seed=20", "+test=models +seed=12", "+test=lost +seed=21", "+test=lost_write +seed=23"]
timescale = "1ns/1ps"

# Only bits 1:0 of a register write carry a field: MODE's two bits and
# STATUS's two clear bits. A counter clears on any write.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a writable field above bit 1 (Interface of vperm, Registers), so write data bits 31 to 2 are ignored"

# The final revision's own targets: generated gathers within the latency
# and at the rate of index gathers (Interface, "Generated indices").
[[goal]]
figure = "bench_generated_latency_cycles"
max = 9

[[goal]]
figure = "bench_generated_result_bits_per_cycle"
min = 512

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains, the slices' included, are stitched after the first global placement"

# Port budgets beyond the locked ones: the locked budgets repeated for the
# shift mode, the readies (read ports adjacent) and the scan ports.
[[timing.port]]
name = ["src_valid", "src_last", "src_data*", "idx_valid", "idx_last", "idx_sew*", "idx_gen", "idx_data*"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["res_valid", "res_last", "res_data*"]
modes = ["shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "scan_in[8]"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*", "scan_out[8]"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["src_ready", "idx_ready", "scan_out*"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its port and released through its own two-flop reset synchronizer; rst_n also clears a second one on cfg_clk, through which the register port front end sees its assertion at once"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_front.request_toggle", "u_registers.answer_toggle", "u_reset_sync.stage2"]
reason = "register requests and answers cross as toggles through two-flop synchronizers, and the clk domain's reset state reaches the cfg_clk front end the same way"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_front.hold_write", "u_cfg_front.hold_address", "u_cfg_front.hold_wdata", "u_registers.read_hold"]
reason = "request and read data are held stable from before their toggle is sent until it has been answered, and are used only in the cycle that the synchronized toggle selects"

# The top's IR check is fed where the chip grid's M8 straps, 18 um apart,
# land on the top's M7 straps, so that it sees the drop along M7 between
# two landings.
[power]
# generated by scripts/top_feed_points.py from the top's final DEF
sources.VDD = [["M7", 6.672, 9.000], ["M7", 6.672, 27.000], ["M7", 6.672, 45.000], ["M7", 6.672, 63.000], ["M7", 6.672, 81.000], ["M7", 6.672, 99.000], ["M7", 6.672, 117.000], ["M7", 6.672, 135.000], ["M7", 6.672, 153.000], ["M7", 6.672, 171.000], ["M7", 6.672, 189.000], ["M7", 6.672, 207.000], ["M7", 13.520, 9.000], ["M7", 13.520, 27.000], ["M7", 13.520, 45.000], ["M7", 13.520, 63.000], ["M7", 13.520, 81.000], ["M7", 13.520, 99.000], ["M7", 13.520, 117.000], ["M7", 13.520, 135.000], ["M7", 13.520, 153.000], ["M7", 13.520, 171.000], ["M7", 13.520, 189.000], ["M7", 13.520, 207.000], ["M7", 20.368, 9.000], ["M7", 20.368, 27.000], ["M7", 20.368, 45.000], ["M7", 20.368, 63.000], ["M7", 20.368, 81.000], ["M7", 20.368, 99.000], ["M7", 20.368, 117.000], ["M7", 20.368, 135.000], ["M7", 20.368, 153.000], ["M7", 20.368, 171.000], ["M7", 20.368, 189.000], ["M7", 20.368, 207.000], ["M7", 27.216, 9.000], ["M7", 27.216, 27.000], ["M7", 27.216, 45.000], ["M7", 27.216, 63.000], ["M7", 27.216, 81.000], ["M7", 27.216, 99.000], ["M7", 27.216, 117.000], ["M7", 27.216, 135.000], ["M7", 27.216, 153.000], ["M7", 27.216, 171.000], ["M7", 27.216, 189.000], ["M7", 27.216, 207.000], ["M7", 34.064, 9.000], ["M7", 34.064, 27.000], ["M7", 34.064, 45.000], ["M7", 34.064, 63.000], ["M7", 34.064, 81.000], ["M7", 34.064, 99.000], ["M7", 34.064, 117.000], ["M7", 34.064, 135.000], ["M7", 34.064, 153.000], ["M7", 34.064, 171.000], ["M7", 34.064, 189.000], ["M7", 34.064, 207.000], ["M7", 40.912, 9.000], ["M7", 40.912, 27.000], ["M7", 40.912, 45.000], ["M7", 40.912, 63.000], ["M7", 40.912, 81.000], ["M7", 40.912, 99.000], ["M7", 40.912, 117.000], ["M7", 40.912, 135.000], ["M7", 40.912, 153.000], ["M7", 40.912, 171.000], ["M7", 40.912, 189.000], ["M7", 40.912, 207.000], ["M7", 47.760, 9.000], ["M7", 47.760, 27.000], ["M7", 47.760, 45.000], ["M7", 47.760, 63.000], ["M7", 47.760, 81.000], ["M7", 47.760, 99.000], ["M7", 47.760, 117.000], ["M7", 47.760, 135.000], ["M7", 47.760, 153.000], ["M7", 47.760, 171.000], ["M7", 47.760, 189.000], ["M7", 47.760, 207.000], ["M7", 54.608, 9.000], ["M7", 54.608, 27.000], ["M7", 54.608, 45.000], ["M7", 54.608, 63.000], ["M7", 54.608, 81.000], ["M7", 54.608, 99.000], ["M7", 54.608, 117.000], ["M7", 54.608, 135.000], ["M7", 54.608, 153.000], ["M7", 54.608, 171.000], ["M7", 54.608, 189.000], ["M7", 54.608, 207.000], ["M7", 61.456, 9.000], ["M7", 61.456, 27.000], ["M7", 61.456, 45.000], ["M7", 61.456, 63.000], ["M7", 61.456, 81.000], ["M7", 61.456, 99.000], ["M7", 61.456, 117.000], ["M7", 61.456, 135.000], ["M7", 61.456, 153.000], ["M7", 61.456, 171.000], ["M7", 61.456, 189.000], ["M7", 61.456, 207.000], ["M7", 68.304, 9.000], ["M7", 68.304, 27.000], ["M7", 68.304, 45.000], ["M7", 68.304, 63.000], ["M7", 68.304, 81.000], ["M7", 68.304, 99.000], ["M7", 68.304, 117.000], ["M7", 68.304, 135.000], ["M7", 68.304, 153.000], ["M7", 68.304, 171.000], ["M7", 68.304, 189.000], ["M7", 68.304, 207.000], ["M7", 75.152, 9.000], ["M7", 75.152, 27.000], ["M7", 75.152, 45.000], ["M7", 75.152, 63.000], ["M7", 75.152, 81.000], ["M7", 75.152, 99.000], ["M7", 75.152, 117.000], ["M7", 75.152, 135.000], ["M7", 75.152, 153.000], ["M7", 75.152, 171.000], ["M7", 75.152, 189.000], ["M7", 75.152, 207.000], ["M7", 82.000, 9.000], ["M7", 82.000, 27.000], ["M7", 82.000, 45.000], ["M7", 82.000, 63.000], ["M7", 82.000, 81.000], ["M7", 82.000, 99.000], ["M7", 82.000, 117.000], ["M7", 82.000, 135.000], ["M7", 82.000, 153.000], ["M7", 82.000, 171.000], ["M7", 82.000, 189.000], ["M7", 82.000, 207.000], ["M7", 88.848, 9.000], ["M7", 88.848, 27.000], ["M7", 88.848, 45.000], ["M7", 88.848, 63.000], ["M7", 88.848, 81.000], ["M7", 88.848, 99.000], ["M7", 88.848, 117.000], ["M7", 88.848, 135.000], ["M7", 88.848, 153.000], ["M7", 88.848, 171.000], ["M7", 88.848, 189.000], ["M7", 88.848, 207.000], ["M7", 95.696, 9.000], ["M7", 95.696, 27.000], ["M7", 95.696, 45.000], ["M7", 95.696, 63.000], ["M7", 95.696, 81.000], ["M7", 95.696, 99.000], ["M7", 95.696, 117.000], ["M7", 95.696, 135.000], ["M7", 95.696, 153.000], ["M7", 95.696, 171.000], ["M7", 95.696, 189.000], ["M7", 95.696, 207.000], ["M7", 102.544, 9.000], ["M7", 102.544, 27.000], ["M7", 102.544, 45.000], ["M7", 102.544, 63.000], ["M7", 102.544, 81.000], ["M7", 102.544, 99.000], ["M7", 102.544, 117.000], ["M7", 102.544, 135.000], ["M7", 102.544, 153.000], ["M7", 102.544, 171.000], ["M7", 102.544, 189.000], ["M7", 102.544, 207.000], ["M7", 109.392, 9.000], ["M7", 109.392, 27.000], ["M7", 109.392, 45.000], ["M7", 109.392, 63.000], ["M7", 109.392, 81.000], ["M7", 109.392, 99.000], ["M7", 109.392, 117.000], ["M7", 109.392, 135.000], ["M7", 109.392, 153.000], ["M7", 109.392, 171.000], ["M7", 109.392, 189.000], ["M7", 109.392, 207.000], ["M7", 116.240, 9.000], ["M7", 116.240, 27.000], ["M7", 116.240, 45.000], ["M7", 116.240, 63.000], ["M7", 116.240, 81.000], ["M7", 116.240, 99.000], ["M7", 116.240, 117.000], ["M7", 116.240, 135.000], ["M7", 116.240, 153.000], ["M7", 116.240, 171.000], ["M7", 116.240, 189.000], ["M7", 116.240, 207.000], ["M7", 119.120, 9.000], ["M7", 119.120, 27.000], ["M7", 119.120, 45.000], ["M7", 119.120, 63.000], ["M7", 119.120, 81.000], ["M7", 119.120, 99.000], ["M7", 119.120, 117.000], ["M7", 119.120, 135.000], ["M7", 119.120, 153.000], ["M7", 119.120, 171.000], ["M7", 119.120, 189.000], ["M7", 119.120, 207.000], ["M7", 123.088, 9.000], ["M7", 123.088, 27.000], ["M7", 123.088, 45.000], ["M7", 123.088, 63.000], ["M7", 123.088, 81.000], ["M7", 123.088, 99.000], ["M7", 123.088, 117.000], ["M7", 123.088, 135.000], ["M7", 123.088, 153.000], ["M7", 123.088, 171.000], ["M7", 123.088, 189.000], ["M7", 123.088, 207.000], ["M7", 129.936, 9.000], ["M7", 129.936, 27.000], ["M7", 129.936, 45.000], ["M7", 129.936, 63.000], ["M7", 129.936, 81.000], ["M7", 129.936, 99.000], ["M7", 129.936, 117.000], ["M7", 129.936, 135.000], ["M7", 129.936, 153.000], ["M7", 129.936, 171.000], ["M7", 129.936, 189.000], ["M7", 129.936, 207.000], ["M7", 136.784, 9.000], ["M7", 136.784, 27.000], ["M7", 136.784, 45.000], ["M7", 136.784, 63.000], ["M7", 136.784, 81.000], ["M7", 136.784, 99.000], ["M7", 136.784, 117.000], ["M7", 136.784, 135.000], ["M7", 136.784, 153.000], ["M7", 136.784, 171.000], ["M7", 136.784, 189.000], ["M7", 136.784, 207.000], ["M7", 143.632, 9.000], ["M7", 143.632, 27.000], ["M7", 143.632, 45.000], ["M7", 143.632, 63.000], ["M7", 143.632, 81.000], ["M7", 143.632, 99.000], ["M7", 143.632, 117.000], ["M7", 143.632, 135.000], ["M7", 143.632, 153.000], ["M7", 143.632, 171.000], ["M7", 143.632, 189.000], ["M7", 143.632, 207.000], ["M7", 150.480, 9.000], ["M7", 150.480, 27.000], ["M7", 150.480, 45.000], ["M7", 150.480, 63.000], ["M7", 150.480, 81.000], ["M7", 150.480, 99.000], ["M7", 150.480, 117.000], ["M7", 150.480, 135.000], ["M7", 150.480, 153.000], ["M7", 150.480, 171.000], ["M7", 150.480, 189.000], ["M7", 150.480, 207.000], ["M7", 157.328, 9.000], ["M7", 157.328, 27.000], ["M7", 157.328, 45.000], ["M7", 157.328, 63.000], ["M7", 157.328, 81.000], ["M7", 157.328, 99.000], ["M7", 157.328, 117.000], ["M7", 157.328, 135.000], ["M7", 157.328, 153.000], ["M7", 157.328, 171.000], ["M7", 157.328, 189.000], ["M7", 157.328, 207.000], ["M7", 164.176, 9.000], ["M7", 164.176, 27.000], ["M7", 164.176, 45.000], ["M7", 164.176, 63.000], ["M7", 164.176, 81.000], ["M7", 164.176, 99.000], ["M7", 164.176, 117.000], ["M7", 164.176, 135.000], ["M7", 164.176, 153.000], ["M7", 164.176, 171.000], ["M7", 164.176, 189.000], ["M7", 164.176, 207.000], ["M7", 171.024, 9.000], ["M7", 171.024, 27.000], ["M7", 171.024, 45.000], ["M7", 171.024, 63.000], ["M7", 171.024, 81.000], ["M7", 171.024, 99.000], ["M7", 171.024, 117.000], ["M7", 171.024, 135.000], ["M7", 171.024, 153.000], ["M7", 171.024, 171.000], ["M7", 171.024, 189.000], ["M7", 171.024, 207.000], ["M7", 177.872, 9.000], ["M7", 177.872, 27.000], ["M7", 177.872, 45.000], ["M7", 177.872, 63.000], ["M7", 177.872, 81.000], ["M7", 177.872, 99.000], ["M7", 177.872, 117.000], ["M7", 177.872, 135.000], ["M7", 177.872, 153.000], ["M7", 177.872, 171.000], ["M7", 177.872, 189.000], ["M7", 177.872, 207.000], ["M7", 184.720, 9.000], ["M7", 184.720, 27.000], ["M7", 184.720, 45.000], ["M7", 184.720, 63.000], ["M7", 184.720, 81.000], ["M7", 184.720, 99.000], ["M7", 184.720, 117.000], ["M7", 184.720, 135.000], ["M7", 184.720, 153.000], ["M7", 184.720, 171.000], ["M7", 184.720, 189.000], ["M7", 184.720, 207.000], ["M7", 191.568, 9.000], ["M7", 191.568, 27.000], ["M7", 191.568, 45.000], ["M7", 191.568, 63.000], ["M7", 191.568, 81.000], ["M7", 191.568, 99.000], ["M7", 191.568, 117.000], ["M7", 191.568, 135.000], ["M7", 191.568, 153.000], ["M7", 191.568, 171.000], ["M7", 191.568, 189.000], ["M7", 191.568, 207.000], ["M7", 198.416, 9.000], ["M7", 198.416, 27.000], ["M7", 198.416, 45.000], ["M7", 198.416, 63.000], ["M7", 198.416, 81.000], ["M7", 198.416, 99.000], ["M7", 198.416, 117.000], ["M7", 198.416, 135.000], ["M7", 198.416, 153.000], ["M7", 198.416, 171.000], ["M7", 198.416, 189.000], ["M7", 198.416, 207.000], ["M7", 205.264, 9.000], ["M7", 205.264, 27.000], ["M7", 205.264, 45.000], ["M7", 205.264, 63.000], ["M7", 205.264, 81.000], ["M7", 205.264, 99.000], ["M7", 205.264, 117.000], ["M7", 205.264, 135.000], ["M7", 205.264, 153.000], ["M7", 205.264, 171.000], ["M7", 205.264, 189.000], ["M7", 205.264, 207.000], ["M7", 212.112, 9.000], ["M7", 212.112, 27.000], ["M7", 212.112, 45.000], ["M7", 212.112, 63.000], ["M7", 212.112, 81.000], ["M7", 212.112, 99.000], ["M7", 212.112, 117.000], ["M7", 212.112, 135.000], ["M7", 212.112, 153.000], ["M7", 212.112, 171.000], ["M7", 212.112, 189.000], ["M7", 212.112, 207.000], ["M7", 218.960, 9.000], ["M7", 218.960, 27.000], ["M7", 218.960, 45.000], ["M7", 218.960, 63.000], ["M7", 218.960, 81.000], ["M7", 218.960, 99.000], ["M7", 218.960, 117.000], ["M7", 218.960, 135.000], ["M7", 218.960, 153.000], ["M7", 218.960, 171.000], ["M7", 218.960, 189.000], ["M7", 218.960, 207.000], ["M7", 221.840, 9.000], ["M7", 221.840, 27.000], ["M7", 221.840, 45.000], ["M7", 221.840, 63.000], ["M7", 221.840, 81.000], ["M7", 221.840, 99.000], ["M7", 221.840, 117.000], ["M7", 221.840, 135.000], ["M7", 221.840, 153.000], ["M7", 221.840, 171.000], ["M7", 221.840, 189.000], ["M7", 221.840, 207.000], ["M7", 225.808, 9.000], ["M7", 225.808, 27.000], ["M7", 225.808, 45.000], ["M7", 225.808, 63.000], ["M7", 225.808, 81.000], ["M7", 225.808, 99.000], ["M7", 225.808, 117.000], ["M7", 225.808, 135.000], ["M7", 225.808, 153.000], ["M7", 225.808, 171.000], ["M7", 225.808, 189.000], ["M7", 225.808, 207.000], ["M7", 232.656, 9.000], ["M7", 232.656, 27.000], ["M7", 232.656, 45.000], ["M7", 232.656, 63.000], ["M7", 232.656, 81.000], ["M7", 232.656, 99.000], ["M7", 232.656, 117.000], ["M7", 232.656, 135.000], ["M7", 232.656, 153.000], ["M7", 232.656, 171.000], ["M7", 232.656, 189.000], ["M7", 232.656, 207.000], ["M7", 239.504, 9.000], ["M7", 239.504, 27.000], ["M7", 239.504, 45.000], ["M7", 239.504, 63.000], ["M7", 239.504, 81.000], ["M7", 239.504, 99.000], ["M7", 239.504, 117.000], ["M7", 239.504, 135.000], ["M7", 239.504, 153.000], ["M7", 239.504, 171.000], ["M7", 239.504, 189.000], ["M7", 239.504, 207.000], ["M7", 246.352, 9.000], ["M7", 246.352, 27.000], ["M7", 246.352, 45.000], ["M7", 246.352, 63.000], ["M7", 246.352, 81.000], ["M7", 246.352, 99.000], ["M7", 246.352, 117.000], ["M7", 246.352, 135.000], ["M7", 246.352, 153.000], ["M7", 246.352, 171.000], ["M7", 246.352, 189.000], ["M7", 246.352, 207.000], ["M7", 253.200, 9.000], ["M7", 253.200, 27.000], ["M7", 253.200, 45.000], ["M7", 253.200, 63.000], ["M7", 253.200, 81.000], ["M7", 253.200, 99.000], ["M7", 253.200, 117.000], ["M7", 253.200, 135.000], ["M7", 253.200, 153.000], ["M7", 253.200, 171.000], ["M7", 253.200, 189.000], ["M7", 253.200, 207.000], ["M7", 260.048, 9.000], ["M7", 260.048, 27.000], ["M7", 260.048, 45.000], ["M7", 260.048, 63.000], ["M7", 260.048, 81.000], ["M7", 260.048, 99.000], ["M7", 260.048, 117.000], ["M7", 260.048, 135.000], ["M7", 260.048, 153.000], ["M7", 260.048, 171.000], ["M7", 260.048, 189.000], ["M7", 260.048, 207.000], ["M7", 266.896, 9.000], ["M7", 266.896, 27.000], ["M7", 266.896, 45.000], ["M7", 266.896, 63.000], ["M7", 266.896, 81.000], ["M7", 266.896, 99.000], ["M7", 266.896, 117.000], ["M7", 266.896, 135.000], ["M7", 266.896, 153.000], ["M7", 266.896, 171.000], ["M7", 266.896, 189.000], ["M7", 266.896, 207.000], ["M7", 273.744, 9.000], ["M7", 273.744, 27.000], ["M7", 273.744, 45.000], ["M7", 273.744, 63.000], ["M7", 273.744, 81.000], ["M7", 273.744, 99.000], ["M7", 273.744, 117.000], ["M7", 273.744, 135.000], ["M7", 273.744, 153.000], ["M7", 273.744, 171.000], ["M7", 273.744, 189.000], ["M7", 273.744, 207.000], ["M7", 280.592, 9.000], ["M7", 280.592, 27.000], ["M7", 280.592, 45.000], ["M7", 280.592, 63.000], ["M7", 280.592, 81.000], ["M7", 280.592, 99.000], ["M7", 280.592, 117.000], ["M7", 280.592, 135.000], ["M7", 280.592, 153.000], ["M7", 280.592, 171.000], ["M7", 280.592, 189.000], ["M7", 280.592, 207.000], ["M7", 287.440, 9.000], ["M7", 287.440, 27.000], ["M7", 287.440, 45.000], ["M7", 287.440, 63.000], ["M7", 287.440, 81.000], ["M7", 287.440, 99.000], ["M7", 287.440, 117.000], ["M7", 287.440, 135.000], ["M7", 287.440, 153.000], ["M7", 287.440, 171.000], ["M7", 287.440, 189.000], ["M7", 287.440, 207.000], ["M7", 294.288, 9.000], ["M7", 294.288, 27.000], ["M7", 294.288, 45.000], ["M7", 294.288, 63.000], ["M7", 294.288, 81.000], ["M7", 294.288, 99.000], ["M7", 294.288, 117.000], ["M7", 294.288, 135.000], ["M7", 294.288, 153.000], ["M7", 294.288, 171.000], ["M7", 294.288, 189.000], ["M7", 294.288, 207.000], ["M7", 301.136, 9.000], ["M7", 301.136, 27.000], ["M7", 301.136, 45.000], ["M7", 301.136, 63.000], ["M7", 301.136, 81.000], ["M7", 301.136, 99.000], ["M7", 301.136, 117.000], ["M7", 301.136, 135.000], ["M7", 301.136, 153.000], ["M7", 301.136, 171.000], ["M7", 301.136, 189.000], ["M7", 301.136, 207.000], ["M7", 307.984, 9.000], ["M7", 307.984, 27.000], ["M7", 307.984, 45.000], ["M7", 307.984, 63.000], ["M7", 307.984, 81.000], ["M7", 307.984, 99.000], ["M7", 307.984, 117.000], ["M7", 307.984, 135.000], ["M7", 307.984, 153.000], ["M7", 307.984, 171.000], ["M7", 307.984, 189.000], ["M7", 307.984, 207.000], ["M7", 314.832, 9.000], ["M7", 314.832, 27.000], ["M7", 314.832, 45.000], ["M7", 314.832, 63.000], ["M7", 314.832, 81.000], ["M7", 314.832, 99.000], ["M7", 314.832, 117.000], ["M7", 314.832, 135.000], ["M7", 314.832, 153.000], ["M7", 314.832, 171.000], ["M7", 314.832, 189.000], ["M7", 314.832, 207.000], ["M7", 321.680, 9.000], ["M7", 321.680, 27.000], ["M7", 321.680, 45.000], ["M7", 321.680, 63.000], ["M7", 321.680, 81.000], ["M7", 321.680, 99.000], ["M7", 321.680, 117.000], ["M7", 321.680, 135.000], ["M7", 321.680, 153.000], ["M7", 321.680, 171.000], ["M7", 321.680, 189.000], ["M7", 321.680, 207.000], ["M7", 324.560, 9.000], ["M7", 324.560, 27.000], ["M7", 324.560, 45.000], ["M7", 324.560, 63.000], ["M7", 324.560, 81.000], ["M7", 324.560, 99.000], ["M7", 324.560, 117.000], ["M7", 324.560, 135.000], ["M7", 324.560, 153.000], ["M7", 324.560, 171.000], ["M7", 324.560, 189.000], ["M7", 324.560, 207.000], ["M7", 328.528, 9.000], ["M7", 328.528, 27.000], ["M7", 328.528, 45.000], ["M7", 328.528, 63.000], ["M7", 328.528, 81.000], ["M7", 328.528, 99.000], ["M7", 328.528, 117.000], ["M7", 328.528, 135.000], ["M7", 328.528, 153.000], ["M7", 328.528, 171.000], ["M7", 328.528, 189.000], ["M7", 328.528, 207.000], ["M7", 335.376, 9.000], ["M7", 335.376, 27.000], ["M7", 335.376, 45.000], ["M7", 335.376, 63.000], ["M7", 335.376, 81.000], ["M7", 335.376, 99.000], ["M7", 335.376, 117.000], ["M7", 335.376, 135.000], ["M7", 335.376, 153.000], ["M7", 335.376, 171.000], ["M7", 335.376, 189.000], ["M7", 335.376, 207.000], ["M7", 342.224, 9.000], ["M7", 342.224, 27.000], ["M7", 342.224, 45.000], ["M7", 342.224, 63.000], ["M7", 342.224, 81.000], ["M7", 342.224, 99.000], ["M7", 342.224, 117.000], ["M7", 342.224, 135.000], ["M7", 342.224, 153.000], ["M7", 342.224, 171.000], ["M7", 342.224, 189.000], ["M7", 342.224, 207.000], ["M7", 349.072, 9.000], ["M7", 349.072, 27.000], ["M7", 349.072, 45.000], ["M7", 349.072, 63.000], ["M7", 349.072, 81.000], ["M7", 349.072, 99.000], ["M7", 349.072, 117.000], ["M7", 349.072, 135.000], ["M7", 349.072, 153.000], ["M7", 349.072, 171.000], ["M7", 349.072, 189.000], ["M7", 349.072, 207.000], ["M7", 355.920, 9.000], ["M7", 355.920, 27.000], ["M7", 355.920, 45.000], ["M7", 355.920, 63.000], ["M7", 355.920, 81.000], ["M7", 355.920, 99.000], ["M7", 355.920, 117.000], ["M7", 355.920, 135.000], ["M7", 355.920, 153.000], ["M7", 355.920, 171.000], ["M7", 355.920, 189.000], ["M7", 355.920, 207.000], ["M7", 362.768, 9.000], ["M7", 362.768, 27.000], ["M7", 362.768, 45.000], ["M7", 362.768, 63.000], ["M7", 362.768, 81.000], ["M7", 362.768, 99.000], ["M7", 362.768, 117.000], ["M7", 362.768, 135.000], ["M7", 362.768, 153.000], ["M7", 362.768, 171.000], ["M7", 362.768, 189.000], ["M7", 362.768, 207.000], ["M7", 369.616, 9.000], ["M7", 369.616, 27.000], ["M7", 369.616, 45.000], ["M7", 369.616, 63.000], ["M7", 369.616, 81.000], ["M7", 369.616, 99.000], ["M7", 369.616, 117.000], ["M7", 369.616, 135.000], ["M7", 369.616, 153.000], ["M7", 369.616, 171.000], ["M7", 369.616, 189.000], ["M7", 369.616, 207.000], ["M7", 376.464, 9.000], ["M7", 376.464, 27.000], ["M7", 376.464, 45.000], ["M7", 376.464, 63.000], ["M7", 376.464, 81.000], ["M7", 376.464, 99.000], ["M7", 376.464, 117.000], ["M7", 376.464, 135.000], ["M7", 376.464, 153.000], ["M7", 376.464, 171.000], ["M7", 376.464, 189.000], ["M7", 376.464, 207.000], ["M7", 383.312, 9.000], ["M7", 383.312, 27.000], ["M7", 383.312, 45.000], ["M7", 383.312, 63.000], ["M7", 383.312, 81.000], ["M7", 383.312, 99.000], ["M7", 383.312, 117.000], ["M7", 383.312, 135.000], ["M7", 383.312, 153.000], ["M7", 383.312, 171.000], ["M7", 383.312, 189.000], ["M7", 383.312, 207.000], ["M7", 390.160, 9.000], ["M7", 390.160, 27.000], ["M7", 390.160, 45.000], ["M7", 390.160, 63.000], ["M7", 390.160, 81.000], ["M7", 390.160, 99.000], ["M7", 390.160, 117.000], ["M7", 390.160, 135.000], ["M7", 390.160, 153.000], ["M7", 390.160, 171.000], ["M7", 390.160, 189.000], ["M7", 390.160, 207.000], ["M7", 397.008, 9.000], ["M7", 397.008, 27.000], ["M7", 397.008, 45.000], ["M7", 397.008, 63.000], ["M7", 397.008, 81.000], ["M7", 397.008, 99.000], ["M7", 397.008, 117.000], ["M7", 397.008, 135.000], ["M7", 397.008, 153.000], ["M7", 397.008, 171.000], ["M7", 397.008, 189.000], ["M7", 397.008, 207.000], ["M7", 403.856, 9.000], ["M7", 403.856, 27.000], ["M7", 403.856, 45.000], ["M7", 403.856, 63.000], ["M7", 403.856, 81.000], ["M7", 403.856, 99.000], ["M7", 403.856, 117.000], ["M7", 403.856, 135.000], ["M7", 403.856, 153.000], ["M7", 403.856, 171.000], ["M7", 403.856, 189.000], ["M7", 403.856, 207.000], ["M7", 410.704, 9.000], ["M7", 410.704, 27.000], ["M7", 410.704, 45.000], ["M7", 410.704, 63.000], ["M7", 410.704, 81.000], ["M7", 410.704, 99.000], ["M7", 410.704, 117.000], ["M7", 410.704, 135.000], ["M7", 410.704, 153.000], ["M7", 410.704, 171.000], ["M7", 410.704, 189.000], ["M7", 410.704, 207.000], ["M7", 417.552, 9.000], ["M7", 417.552, 27.000], ["M7", 417.552, 45.000], ["M7", 417.552, 63.000], ["M7", 417.552, 81.000], ["M7", 417.552, 99.000], ["M7", 417.552, 117.000], ["M7", 417.552, 135.000], ["M7", 417.552, 153.000], ["M7", 417.552, 171.000], ["M7", 417.552, 189.000], ["M7", 417.552, 207.000], ["M7", 424.400, 9.000], ["M7", 424.400, 27.000], ["M7", 424.400, 45.000], ["M7", 424.400, 63.000], ["M7", 424.400, 81.000], ["M7", 424.400, 99.000], ["M7", 424.400, 117.000], ["M7", 424.400, 135.000], ["M7", 424.400, 153.000], ["M7", 424.400, 171.000], ["M7", 424.400, 189.000], ["M7", 424.400, 207.000], ["M7", 427.280, 9.000], ["M7", 427.280, 27.000], ["M7", 427.280, 45.000], ["M7", 427.280, 63.000], ["M7", 427.280, 81.000], ["M7", 427.280, 99.000], ["M7", 427.280, 117.000], ["M7", 427.280, 135.000], ["M7", 427.280, 153.000], ["M7", 427.280, 171.000], ["M7", 427.280, 189.000], ["M7", 427.280, 207.000], ["M7", 431.248, 9.000], ["M7", 431.248, 27.000], ["M7", 431.248, 45.000], ["M7", 431.248, 63.000], ["M7", 431.248, 81.000], ["M7", 431.248, 99.000], ["M7", 431.248, 117.000], ["M7", 431.248, 135.000], ["M7", 431.248, 153.000], ["M7", 431.248, 171.000], ["M7", 431.248, 189.000], ["M7", 431.248, 207.000], ["M7", 438.096, 9.000], ["M7", 438.096, 27.000], ["M7", 438.096, 45.000], ["M7", 438.096, 63.000], ["M7", 438.096, 81.000], ["M7", 438.096, 99.000], ["M7", 438.096, 117.000], ["M7", 438.096, 135.000], ["M7", 438.096, 153.000], ["M7", 438.096, 171.000], ["M7", 438.096, 189.000], ["M7", 438.096, 207.000]]
sources.VSS = [["M7", 7.952, 9.000], ["M7", 7.952, 27.000], ["M7", 7.952, 45.000], ["M7", 7.952, 63.000], ["M7", 7.952, 81.000], ["M7", 7.952, 99.000], ["M7", 7.952, 117.000], ["M7", 7.952, 135.000], ["M7", 7.952, 153.000], ["M7", 7.952, 171.000], ["M7", 7.952, 189.000], ["M7", 7.952, 207.000], ["M7", 14.800, 9.000], ["M7", 14.800, 27.000], ["M7", 14.800, 45.000], ["M7", 14.800, 63.000], ["M7", 14.800, 81.000], ["M7", 14.800, 99.000], ["M7", 14.800, 117.000], ["M7", 14.800, 135.000], ["M7", 14.800, 153.000], ["M7", 14.800, 171.000], ["M7", 14.800, 189.000], ["M7", 14.800, 207.000], ["M7", 21.648, 9.000], ["M7", 21.648, 27.000], ["M7", 21.648, 45.000], ["M7", 21.648, 63.000], ["M7", 21.648, 81.000], ["M7", 21.648, 99.000], ["M7", 21.648, 117.000], ["M7", 21.648, 135.000], ["M7", 21.648, 153.000], ["M7", 21.648, 171.000], ["M7", 21.648, 189.000], ["M7", 21.648, 207.000], ["M7", 28.496, 9.000], ["M7", 28.496, 27.000], ["M7", 28.496, 45.000], ["M7", 28.496, 63.000], ["M7", 28.496, 81.000], ["M7", 28.496, 99.000], ["M7", 28.496, 117.000], ["M7", 28.496, 135.000], ["M7", 28.496, 153.000], ["M7", 28.496, 171.000], ["M7", 28.496, 189.000], ["M7", 28.496, 207.000], ["M7", 35.344, 9.000], ["M7", 35.344, 27.000], ["M7", 35.344, 45.000], ["M7", 35.344, 63.000], ["M7", 35.344, 81.000], ["M7", 35.344, 99.000], ["M7", 35.344, 117.000], ["M7", 35.344, 135.000], ["M7", 35.344, 153.000], ["M7", 35.344, 171.000], ["M7", 35.344, 189.000], ["M7", 35.344, 207.000], ["M7", 42.192, 9.000], ["M7", 42.192, 27.000], ["M7", 42.192, 45.000], ["M7", 42.192, 63.000], ["M7", 42.192, 81.000], ["M7", 42.192, 99.000], ["M7", 42.192, 117.000], ["M7", 42.192, 135.000], ["M7", 42.192, 153.000], ["M7", 42.192, 171.000], ["M7", 42.192, 189.000], ["M7", 42.192, 207.000], ["M7", 49.040, 9.000], ["M7", 49.040, 27.000], ["M7", 49.040, 45.000], ["M7", 49.040, 63.000], ["M7", 49.040, 81.000], ["M7", 49.040, 99.000], ["M7", 49.040, 117.000], ["M7", 49.040, 135.000], ["M7", 49.040, 153.000], ["M7", 49.040, 171.000], ["M7", 49.040, 189.000], ["M7", 49.040, 207.000], ["M7", 55.888, 9.000], ["M7", 55.888, 27.000], ["M7", 55.888, 45.000], ["M7", 55.888, 63.000], ["M7", 55.888, 81.000], ["M7", 55.888, 99.000], ["M7", 55.888, 117.000], ["M7", 55.888, 135.000], ["M7", 55.888, 153.000], ["M7", 55.888, 171.000], ["M7", 55.888, 189.000], ["M7", 55.888, 207.000], ["M7", 62.736, 9.000], ["M7", 62.736, 27.000], ["M7", 62.736, 45.000], ["M7", 62.736, 63.000], ["M7", 62.736, 81.000], ["M7", 62.736, 99.000], ["M7", 62.736, 117.000], ["M7", 62.736, 135.000], ["M7", 62.736, 153.000], ["M7", 62.736, 171.000], ["M7", 62.736, 189.000], ["M7", 62.736, 207.000], ["M7", 69.584, 9.000], ["M7", 69.584, 27.000], ["M7", 69.584, 45.000], ["M7", 69.584, 63.000], ["M7", 69.584, 81.000], ["M7", 69.584, 99.000], ["M7", 69.584, 117.000], ["M7", 69.584, 135.000], ["M7", 69.584, 153.000], ["M7", 69.584, 171.000], ["M7", 69.584, 189.000], ["M7", 69.584, 207.000], ["M7", 76.432, 9.000], ["M7", 76.432, 27.000], ["M7", 76.432, 45.000], ["M7", 76.432, 63.000], ["M7", 76.432, 81.000], ["M7", 76.432, 99.000], ["M7", 76.432, 117.000], ["M7", 76.432, 135.000], ["M7", 76.432, 153.000], ["M7", 76.432, 171.000], ["M7", 76.432, 189.000], ["M7", 76.432, 207.000], ["M7", 83.280, 9.000], ["M7", 83.280, 27.000], ["M7", 83.280, 45.000], ["M7", 83.280, 63.000], ["M7", 83.280, 81.000], ["M7", 83.280, 99.000], ["M7", 83.280, 117.000], ["M7", 83.280, 135.000], ["M7", 83.280, 153.000], ["M7", 83.280, 171.000], ["M7", 83.280, 189.000], ["M7", 83.280, 207.000], ["M7", 90.128, 9.000], ["M7", 90.128, 27.000], ["M7", 90.128, 45.000], ["M7", 90.128, 63.000], ["M7", 90.128, 81.000], ["M7", 90.128, 99.000], ["M7", 90.128, 117.000], ["M7", 90.128, 135.000], ["M7", 90.128, 153.000], ["M7", 90.128, 171.000], ["M7", 90.128, 189.000], ["M7", 90.128, 207.000], ["M7", 96.976, 9.000], ["M7", 96.976, 27.000], ["M7", 96.976, 45.000], ["M7", 96.976, 63.000], ["M7", 96.976, 81.000], ["M7", 96.976, 99.000], ["M7", 96.976, 117.000], ["M7", 96.976, 135.000], ["M7", 96.976, 153.000], ["M7", 96.976, 171.000], ["M7", 96.976, 189.000], ["M7", 96.976, 207.000], ["M7", 103.824, 9.000], ["M7", 103.824, 27.000], ["M7", 103.824, 45.000], ["M7", 103.824, 63.000], ["M7", 103.824, 81.000], ["M7", 103.824, 99.000], ["M7", 103.824, 117.000], ["M7", 103.824, 135.000], ["M7", 103.824, 153.000], ["M7", 103.824, 171.000], ["M7", 103.824, 189.000], ["M7", 103.824, 207.000], ["M7", 110.672, 9.000], ["M7", 110.672, 27.000], ["M7", 110.672, 45.000], ["M7", 110.672, 63.000], ["M7", 110.672, 81.000], ["M7", 110.672, 99.000], ["M7", 110.672, 117.000], ["M7", 110.672, 135.000], ["M7", 110.672, 153.000], ["M7", 110.672, 171.000], ["M7", 110.672, 189.000], ["M7", 110.672, 207.000], ["M7", 117.520, 9.000], ["M7", 117.520, 27.000], ["M7", 117.520, 45.000], ["M7", 117.520, 63.000], ["M7", 117.520, 81.000], ["M7", 117.520, 99.000], ["M7", 117.520, 117.000], ["M7", 117.520, 135.000], ["M7", 117.520, 153.000], ["M7", 117.520, 171.000], ["M7", 117.520, 189.000], ["M7", 117.520, 207.000], ["M7", 120.400, 9.000], ["M7", 120.400, 27.000], ["M7", 120.400, 45.000], ["M7", 120.400, 63.000], ["M7", 120.400, 81.000], ["M7", 120.400, 99.000], ["M7", 120.400, 117.000], ["M7", 120.400, 135.000], ["M7", 120.400, 153.000], ["M7", 120.400, 171.000], ["M7", 120.400, 189.000], ["M7", 120.400, 207.000], ["M7", 124.368, 9.000], ["M7", 124.368, 27.000], ["M7", 124.368, 45.000], ["M7", 124.368, 63.000], ["M7", 124.368, 81.000], ["M7", 124.368, 99.000], ["M7", 124.368, 117.000], ["M7", 124.368, 135.000], ["M7", 124.368, 153.000], ["M7", 124.368, 171.000], ["M7", 124.368, 189.000], ["M7", 124.368, 207.000], ["M7", 131.216, 9.000], ["M7", 131.216, 27.000], ["M7", 131.216, 45.000], ["M7", 131.216, 63.000], ["M7", 131.216, 81.000], ["M7", 131.216, 99.000], ["M7", 131.216, 117.000], ["M7", 131.216, 135.000], ["M7", 131.216, 153.000], ["M7", 131.216, 171.000], ["M7", 131.216, 189.000], ["M7", 131.216, 207.000], ["M7", 138.064, 9.000], ["M7", 138.064, 27.000], ["M7", 138.064, 45.000], ["M7", 138.064, 63.000], ["M7", 138.064, 81.000], ["M7", 138.064, 99.000], ["M7", 138.064, 117.000], ["M7", 138.064, 135.000], ["M7", 138.064, 153.000], ["M7", 138.064, 171.000], ["M7", 138.064, 189.000], ["M7", 138.064, 207.000], ["M7", 144.912, 9.000], ["M7", 144.912, 27.000], ["M7", 144.912, 45.000], ["M7", 144.912, 63.000], ["M7", 144.912, 81.000], ["M7", 144.912, 99.000], ["M7", 144.912, 117.000], ["M7", 144.912, 135.000], ["M7", 144.912, 153.000], ["M7", 144.912, 171.000], ["M7", 144.912, 189.000], ["M7", 144.912, 207.000], ["M7", 151.760, 9.000], ["M7", 151.760, 27.000], ["M7", 151.760, 45.000], ["M7", 151.760, 63.000], ["M7", 151.760, 81.000], ["M7", 151.760, 99.000], ["M7", 151.760, 117.000], ["M7", 151.760, 135.000], ["M7", 151.760, 153.000], ["M7", 151.760, 171.000], ["M7", 151.760, 189.000], ["M7", 151.760, 207.000], ["M7", 158.608, 9.000], ["M7", 158.608, 27.000], ["M7", 158.608, 45.000], ["M7", 158.608, 63.000], ["M7", 158.608, 81.000], ["M7", 158.608, 99.000], ["M7", 158.608, 117.000], ["M7", 158.608, 135.000], ["M7", 158.608, 153.000], ["M7", 158.608, 171.000], ["M7", 158.608, 189.000], ["M7", 158.608, 207.000], ["M7", 165.456, 9.000], ["M7", 165.456, 27.000], ["M7", 165.456, 45.000], ["M7", 165.456, 63.000], ["M7", 165.456, 81.000], ["M7", 165.456, 99.000], ["M7", 165.456, 117.000], ["M7", 165.456, 135.000], ["M7", 165.456, 153.000], ["M7", 165.456, 171.000], ["M7", 165.456, 189.000], ["M7", 165.456, 207.000], ["M7", 172.304, 9.000], ["M7", 172.304, 27.000], ["M7", 172.304, 45.000], ["M7", 172.304, 63.000], ["M7", 172.304, 81.000], ["M7", 172.304, 99.000], ["M7", 172.304, 117.000], ["M7", 172.304, 135.000], ["M7", 172.304, 153.000], ["M7", 172.304, 171.000], ["M7", 172.304, 189.000], ["M7", 172.304, 207.000], ["M7", 179.152, 9.000], ["M7", 179.152, 27.000], ["M7", 179.152, 45.000], ["M7", 179.152, 63.000], ["M7", 179.152, 81.000], ["M7", 179.152, 99.000], ["M7", 179.152, 117.000], ["M7", 179.152, 135.000], ["M7", 179.152, 153.000], ["M7", 179.152, 171.000], ["M7", 179.152, 189.000], ["M7", 179.152, 207.000], ["M7", 186.000, 9.000], ["M7", 186.000, 27.000], ["M7", 186.000, 45.000], ["M7", 186.000, 63.000], ["M7", 186.000, 81.000], ["M7", 186.000, 99.000], ["M7", 186.000, 117.000], ["M7", 186.000, 135.000], ["M7", 186.000, 153.000], ["M7", 186.000, 171.000], ["M7", 186.000, 189.000], ["M7", 186.000, 207.000], ["M7", 192.848, 9.000], ["M7", 192.848, 27.000], ["M7", 192.848, 45.000], ["M7", 192.848, 63.000], ["M7", 192.848, 81.000], ["M7", 192.848, 99.000], ["M7", 192.848, 117.000], ["M7", 192.848, 135.000], ["M7", 192.848, 153.000], ["M7", 192.848, 171.000], ["M7", 192.848, 189.000], ["M7", 192.848, 207.000], ["M7", 199.696, 9.000], ["M7", 199.696, 27.000], ["M7", 199.696, 45.000], ["M7", 199.696, 63.000], ["M7", 199.696, 81.000], ["M7", 199.696, 99.000], ["M7", 199.696, 117.000], ["M7", 199.696, 135.000], ["M7", 199.696, 153.000], ["M7", 199.696, 171.000], ["M7", 199.696, 189.000], ["M7", 199.696, 207.000], ["M7", 206.544, 9.000], ["M7", 206.544, 27.000], ["M7", 206.544, 45.000], ["M7", 206.544, 63.000], ["M7", 206.544, 81.000], ["M7", 206.544, 99.000], ["M7", 206.544, 117.000], ["M7", 206.544, 135.000], ["M7", 206.544, 153.000], ["M7", 206.544, 171.000], ["M7", 206.544, 189.000], ["M7", 206.544, 207.000], ["M7", 213.392, 9.000], ["M7", 213.392, 27.000], ["M7", 213.392, 45.000], ["M7", 213.392, 63.000], ["M7", 213.392, 81.000], ["M7", 213.392, 99.000], ["M7", 213.392, 117.000], ["M7", 213.392, 135.000], ["M7", 213.392, 153.000], ["M7", 213.392, 171.000], ["M7", 213.392, 189.000], ["M7", 213.392, 207.000], ["M7", 220.240, 9.000], ["M7", 220.240, 27.000], ["M7", 220.240, 45.000], ["M7", 220.240, 63.000], ["M7", 220.240, 81.000], ["M7", 220.240, 99.000], ["M7", 220.240, 117.000], ["M7", 220.240, 135.000], ["M7", 220.240, 153.000], ["M7", 220.240, 171.000], ["M7", 220.240, 189.000], ["M7", 220.240, 207.000], ["M7", 223.120, 9.000], ["M7", 223.120, 27.000], ["M7", 223.120, 45.000], ["M7", 223.120, 63.000], ["M7", 223.120, 81.000], ["M7", 223.120, 99.000], ["M7", 223.120, 117.000], ["M7", 223.120, 135.000], ["M7", 223.120, 153.000], ["M7", 223.120, 171.000], ["M7", 223.120, 189.000], ["M7", 223.120, 207.000], ["M7", 227.088, 9.000], ["M7", 227.088, 27.000], ["M7", 227.088, 45.000], ["M7", 227.088, 63.000], ["M7", 227.088, 81.000], ["M7", 227.088, 99.000], ["M7", 227.088, 117.000], ["M7", 227.088, 135.000], ["M7", 227.088, 153.000], ["M7", 227.088, 171.000], ["M7", 227.088, 189.000], ["M7", 227.088, 207.000], ["M7", 233.936, 9.000], ["M7", 233.936, 27.000], ["M7", 233.936, 45.000], ["M7", 233.936, 63.000], ["M7", 233.936, 81.000], ["M7", 233.936, 99.000], ["M7", 233.936, 117.000], ["M7", 233.936, 135.000], ["M7", 233.936, 153.000], ["M7", 233.936, 171.000], ["M7", 233.936, 189.000], ["M7", 233.936, 207.000], ["M7", 240.784, 9.000], ["M7", 240.784, 27.000], ["M7", 240.784, 45.000], ["M7", 240.784, 63.000], ["M7", 240.784, 81.000], ["M7", 240.784, 99.000], ["M7", 240.784, 117.000], ["M7", 240.784, 135.000], ["M7", 240.784, 153.000], ["M7", 240.784, 171.000], ["M7", 240.784, 189.000], ["M7", 240.784, 207.000], ["M7", 247.632, 9.000], ["M7", 247.632, 27.000], ["M7", 247.632, 45.000], ["M7", 247.632, 63.000], ["M7", 247.632, 81.000], ["M7", 247.632, 99.000], ["M7", 247.632, 117.000], ["M7", 247.632, 135.000], ["M7", 247.632, 153.000], ["M7", 247.632, 171.000], ["M7", 247.632, 189.000], ["M7", 247.632, 207.000], ["M7", 254.480, 9.000], ["M7", 254.480, 27.000], ["M7", 254.480, 45.000], ["M7", 254.480, 63.000], ["M7", 254.480, 81.000], ["M7", 254.480, 99.000], ["M7", 254.480, 117.000], ["M7", 254.480, 135.000], ["M7", 254.480, 153.000], ["M7", 254.480, 171.000], ["M7", 254.480, 189.000], ["M7", 254.480, 207.000], ["M7", 261.328, 9.000], ["M7", 261.328, 27.000], ["M7", 261.328, 45.000], ["M7", 261.328, 63.000], ["M7", 261.328, 81.000], ["M7", 261.328, 99.000], ["M7", 261.328, 117.000], ["M7", 261.328, 135.000], ["M7", 261.328, 153.000], ["M7", 261.328, 171.000], ["M7", 261.328, 189.000], ["M7", 261.328, 207.000], ["M7", 268.176, 9.000], ["M7", 268.176, 27.000], ["M7", 268.176, 45.000], ["M7", 268.176, 63.000], ["M7", 268.176, 81.000], ["M7", 268.176, 99.000], ["M7", 268.176, 117.000], ["M7", 268.176, 135.000], ["M7", 268.176, 153.000], ["M7", 268.176, 171.000], ["M7", 268.176, 189.000], ["M7", 268.176, 207.000], ["M7", 275.024, 9.000], ["M7", 275.024, 27.000], ["M7", 275.024, 45.000], ["M7", 275.024, 63.000], ["M7", 275.024, 81.000], ["M7", 275.024, 99.000], ["M7", 275.024, 117.000], ["M7", 275.024, 135.000], ["M7", 275.024, 153.000], ["M7", 275.024, 171.000], ["M7", 275.024, 189.000], ["M7", 275.024, 207.000], ["M7", 281.872, 9.000], ["M7", 281.872, 27.000], ["M7", 281.872, 45.000], ["M7", 281.872, 63.000], ["M7", 281.872, 81.000], ["M7", 281.872, 99.000], ["M7", 281.872, 117.000], ["M7", 281.872, 135.000], ["M7", 281.872, 153.000], ["M7", 281.872, 171.000], ["M7", 281.872, 189.000], ["M7", 281.872, 207.000], ["M7", 288.720, 9.000], ["M7", 288.720, 27.000], ["M7", 288.720, 45.000], ["M7", 288.720, 63.000], ["M7", 288.720, 81.000], ["M7", 288.720, 99.000], ["M7", 288.720, 117.000], ["M7", 288.720, 135.000], ["M7", 288.720, 153.000], ["M7", 288.720, 171.000], ["M7", 288.720, 189.000], ["M7", 288.720, 207.000], ["M7", 295.568, 9.000], ["M7", 295.568, 27.000], ["M7", 295.568, 45.000], ["M7", 295.568, 63.000], ["M7", 295.568, 81.000], ["M7", 295.568, 99.000], ["M7", 295.568, 117.000], ["M7", 295.568, 135.000], ["M7", 295.568, 153.000], ["M7", 295.568, 171.000], ["M7", 295.568, 189.000], ["M7", 295.568, 207.000], ["M7", 302.416, 9.000], ["M7", 302.416, 27.000], ["M7", 302.416, 45.000], ["M7", 302.416, 63.000], ["M7", 302.416, 81.000], ["M7", 302.416, 99.000], ["M7", 302.416, 117.000], ["M7", 302.416, 135.000], ["M7", 302.416, 153.000], ["M7", 302.416, 171.000], ["M7", 302.416, 189.000], ["M7", 302.416, 207.000], ["M7", 309.264, 9.000], ["M7", 309.264, 27.000], ["M7", 309.264, 45.000], ["M7", 309.264, 63.000], ["M7", 309.264, 81.000], ["M7", 309.264, 99.000], ["M7", 309.264, 117.000], ["M7", 309.264, 135.000], ["M7", 309.264, 153.000], ["M7", 309.264, 171.000], ["M7", 309.264, 189.000], ["M7", 309.264, 207.000], ["M7", 316.112, 9.000], ["M7", 316.112, 27.000], ["M7", 316.112, 45.000], ["M7", 316.112, 63.000], ["M7", 316.112, 81.000], ["M7", 316.112, 99.000], ["M7", 316.112, 117.000], ["M7", 316.112, 135.000], ["M7", 316.112, 153.000], ["M7", 316.112, 171.000], ["M7", 316.112, 189.000], ["M7", 316.112, 207.000], ["M7", 322.960, 9.000], ["M7", 322.960, 27.000], ["M7", 322.960, 45.000], ["M7", 322.960, 63.000], ["M7", 322.960, 81.000], ["M7", 322.960, 99.000], ["M7", 322.960, 117.000], ["M7", 322.960, 135.000], ["M7", 322.960, 153.000], ["M7", 322.960, 171.000], ["M7", 322.960, 189.000], ["M7", 322.960, 207.000], ["M7", 325.840, 9.000], ["M7", 325.840, 27.000], ["M7", 325.840, 45.000], ["M7", 325.840, 63.000], ["M7", 325.840, 81.000], ["M7", 325.840, 99.000], ["M7", 325.840, 117.000], ["M7", 325.840, 135.000], ["M7", 325.840, 153.000], ["M7", 325.840, 171.000], ["M7", 325.840, 189.000], ["M7", 325.840, 207.000], ["M7", 329.808, 9.000], ["M7", 329.808, 27.000], ["M7", 329.808, 45.000], ["M7", 329.808, 63.000], ["M7", 329.808, 81.000], ["M7", 329.808, 99.000], ["M7", 329.808, 117.000], ["M7", 329.808, 135.000], ["M7", 329.808, 153.000], ["M7", 329.808, 171.000], ["M7", 329.808, 189.000], ["M7", 329.808, 207.000], ["M7", 336.656, 9.000], ["M7", 336.656, 27.000], ["M7", 336.656, 45.000], ["M7", 336.656, 63.000], ["M7", 336.656, 81.000], ["M7", 336.656, 99.000], ["M7", 336.656, 117.000], ["M7", 336.656, 135.000], ["M7", 336.656, 153.000], ["M7", 336.656, 171.000], ["M7", 336.656, 189.000], ["M7", 336.656, 207.000], ["M7", 343.504, 9.000], ["M7", 343.504, 27.000], ["M7", 343.504, 45.000], ["M7", 343.504, 63.000], ["M7", 343.504, 81.000], ["M7", 343.504, 99.000], ["M7", 343.504, 117.000], ["M7", 343.504, 135.000], ["M7", 343.504, 153.000], ["M7", 343.504, 171.000], ["M7", 343.504, 189.000], ["M7", 343.504, 207.000], ["M7", 350.352, 9.000], ["M7", 350.352, 27.000], ["M7", 350.352, 45.000], ["M7", 350.352, 63.000], ["M7", 350.352, 81.000], ["M7", 350.352, 99.000], ["M7", 350.352, 117.000], ["M7", 350.352, 135.000], ["M7", 350.352, 153.000], ["M7", 350.352, 171.000], ["M7", 350.352, 189.000], ["M7", 350.352, 207.000], ["M7", 357.200, 9.000], ["M7", 357.200, 27.000], ["M7", 357.200, 45.000], ["M7", 357.200, 63.000], ["M7", 357.200, 81.000], ["M7", 357.200, 99.000], ["M7", 357.200, 117.000], ["M7", 357.200, 135.000], ["M7", 357.200, 153.000], ["M7", 357.200, 171.000], ["M7", 357.200, 189.000], ["M7", 357.200, 207.000], ["M7", 364.048, 9.000], ["M7", 364.048, 27.000], ["M7", 364.048, 45.000], ["M7", 364.048, 63.000], ["M7", 364.048, 81.000], ["M7", 364.048, 99.000], ["M7", 364.048, 117.000], ["M7", 364.048, 135.000], ["M7", 364.048, 153.000], ["M7", 364.048, 171.000], ["M7", 364.048, 189.000], ["M7", 364.048, 207.000], ["M7", 370.896, 9.000], ["M7", 370.896, 27.000], ["M7", 370.896, 45.000], ["M7", 370.896, 63.000], ["M7", 370.896, 81.000], ["M7", 370.896, 99.000], ["M7", 370.896, 117.000], ["M7", 370.896, 135.000], ["M7", 370.896, 153.000], ["M7", 370.896, 171.000], ["M7", 370.896, 189.000], ["M7", 370.896, 207.000], ["M7", 377.744, 9.000], ["M7", 377.744, 27.000], ["M7", 377.744, 45.000], ["M7", 377.744, 63.000], ["M7", 377.744, 81.000], ["M7", 377.744, 99.000], ["M7", 377.744, 117.000], ["M7", 377.744, 135.000], ["M7", 377.744, 153.000], ["M7", 377.744, 171.000], ["M7", 377.744, 189.000], ["M7", 377.744, 207.000], ["M7", 384.592, 9.000], ["M7", 384.592, 27.000], ["M7", 384.592, 45.000], ["M7", 384.592, 63.000], ["M7", 384.592, 81.000], ["M7", 384.592, 99.000], ["M7", 384.592, 117.000], ["M7", 384.592, 135.000], ["M7", 384.592, 153.000], ["M7", 384.592, 171.000], ["M7", 384.592, 189.000], ["M7", 384.592, 207.000], ["M7", 391.440, 9.000], ["M7", 391.440, 27.000], ["M7", 391.440, 45.000], ["M7", 391.440, 63.000], ["M7", 391.440, 81.000], ["M7", 391.440, 99.000], ["M7", 391.440, 117.000], ["M7", 391.440, 135.000], ["M7", 391.440, 153.000], ["M7", 391.440, 171.000], ["M7", 391.440, 189.000], ["M7", 391.440, 207.000], ["M7", 398.288, 9.000], ["M7", 398.288, 27.000], ["M7", 398.288, 45.000], ["M7", 398.288, 63.000], ["M7", 398.288, 81.000], ["M7", 398.288, 99.000], ["M7", 398.288, 117.000], ["M7", 398.288, 135.000], ["M7", 398.288, 153.000], ["M7", 398.288, 171.000], ["M7", 398.288, 189.000], ["M7", 398.288, 207.000], ["M7", 405.136, 9.000], ["M7", 405.136, 27.000], ["M7", 405.136, 45.000], ["M7", 405.136, 63.000], ["M7", 405.136, 81.000], ["M7", 405.136, 99.000], ["M7", 405.136, 117.000], ["M7", 405.136, 135.000], ["M7", 405.136, 153.000], ["M7", 405.136, 171.000], ["M7", 405.136, 189.000], ["M7", 405.136, 207.000], ["M7", 411.984, 9.000], ["M7", 411.984, 27.000], ["M7", 411.984, 45.000], ["M7", 411.984, 63.000], ["M7", 411.984, 81.000], ["M7", 411.984, 99.000], ["M7", 411.984, 117.000], ["M7", 411.984, 135.000], ["M7", 411.984, 153.000], ["M7", 411.984, 171.000], ["M7", 411.984, 189.000], ["M7", 411.984, 207.000], ["M7", 418.832, 9.000], ["M7", 418.832, 27.000], ["M7", 418.832, 45.000], ["M7", 418.832, 63.000], ["M7", 418.832, 81.000], ["M7", 418.832, 99.000], ["M7", 418.832, 117.000], ["M7", 418.832, 135.000], ["M7", 418.832, 153.000], ["M7", 418.832, 171.000], ["M7", 418.832, 189.000], ["M7", 418.832, 207.000], ["M7", 425.680, 9.000], ["M7", 425.680, 27.000], ["M7", 425.680, 45.000], ["M7", 425.680, 63.000], ["M7", 425.680, 81.000], ["M7", 425.680, 99.000], ["M7", 425.680, 117.000], ["M7", 425.680, 135.000], ["M7", 425.680, 153.000], ["M7", 425.680, 171.000], ["M7", 425.680, 189.000], ["M7", 425.680, 207.000], ["M7", 428.560, 9.000], ["M7", 428.560, 27.000], ["M7", 428.560, 45.000], ["M7", 428.560, 63.000], ["M7", 428.560, 81.000], ["M7", 428.560, 99.000], ["M7", 428.560, 117.000], ["M7", 428.560, 135.000], ["M7", 428.560, 153.000], ["M7", 428.560, 171.000], ["M7", 428.560, 189.000], ["M7", 428.560, 207.000], ["M7", 432.528, 9.000], ["M7", 432.528, 27.000], ["M7", 432.528, 45.000], ["M7", 432.528, 63.000], ["M7", 432.528, 81.000], ["M7", 432.528, 99.000], ["M7", 432.528, 117.000], ["M7", 432.528, 135.000], ["M7", 432.528, 153.000], ["M7", 432.528, 171.000], ["M7", 432.528, 189.000], ["M7", 432.528, 207.000]]
