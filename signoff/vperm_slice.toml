include = "signoff/vperm_slice.limits.toml"
design = "designs/vperm_slice.json"

[files]
synth = "build/vperm_slice/synth/synth.v"
def = "build/vperm_slice/final/final.def"
gds = "build/vperm_slice/final/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vperm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vperm_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Port budgets beyond the locked ones. Slice ports face flops of the top or
# of the neighbouring slice, so their budgets are shares of the period.
[[timing.port]]
name = ["src_in_valid", "src_in_last", "src_in_half", "src_in_beat*", "src_in_data*", "scan_in*"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["src_out_valid", "src_out_last", "src_out_half", "src_out_beat*", "src_out_data*", "scan_out*"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["rst_n", "deal_valid", "deal_last", "deal_gen", "deal_half", "deal_sew*", "deal_element*", "deal_range*", "res_ready", "ctl_mode*"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["deal_credit", "res_valid", "res_last", "res_data*", "ctl_replay", "ctl_release"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
