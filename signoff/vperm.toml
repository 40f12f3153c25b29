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
