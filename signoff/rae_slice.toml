include = "signoff/rae_slice.limits.toml"
design = "designs/rae_slice.json"
patience = 3

[files]
synth = "build/rae_slice/synth/rae_slice.v"
def = "build/rae_slice/final.def"
gds = "build/rae_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rae_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rae_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"
