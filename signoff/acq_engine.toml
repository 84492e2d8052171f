# Acquisition engine, implementation side of sign-off
include = "signoff/acq_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/acq_engine/synth/acq_engine.v"
def = "build/acq_engine/final/acq_engine.def"
gds = "build/acq_engine/final/acq_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_engine.shift.sdc"]

# SRAM macros of the kit, with our own models (plain writes)
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
