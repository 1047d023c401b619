include = "signoff/lzc_lane.limits.toml"
design = "designs/lzc_lane.json"
patience = 4

[files]
synth = "build/lane/synth/synth.v"
def = "build/lane/final/lzc_lane.def"
gds = "build/lane/final/lzc_lane.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/lzc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzc_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched after the floorplan"
