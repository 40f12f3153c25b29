include = "signoff/vperm.limits.toml"
design = "designs/vperm.json"

[files]
synth = "build/vperm/synth/synth.v"
def = "build/vperm/final/final.def"
gds = "build/vperm/final/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "vperm_slice"
lef = "build/vperm_slice/views/vperm_slice.lef"
gds = "build/vperm_slice/final/final.gds"
lib = { slow = "build/vperm_slice/views/vperm_slice_slow.lib", typical = "build/vperm_slice/views/vperm_slice_typical.lib", fast = "build/vperm_slice/views/vperm_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vperm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vperm.sdc"]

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
reason = "each reset is asserted asynchronously at its port and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_front.request_toggle", "u_registers.answer_toggle", "u_reset_sync.stage2"]
reason = "register requests and answers cross as toggles through two-flop synchronizers, and the clk domain's reset state reaches the cfg_clk front end the same way"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_front.hold_write", "u_cfg_front.hold_address", "u_cfg_front.hold_wdata", "u_registers.read_hold"]
reason = "request and read data are held stable from before their toggle is sent until it has been answered, and are used only in the cycle that the synchronized toggle selects"
