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
