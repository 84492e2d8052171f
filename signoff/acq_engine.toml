# Acquisition engine, implementation side of sign-off
include = ["signoff/acq_engine.limits.toml", "signoff/acq_engine.bumps.toml"]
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

# Coverage: code that no input reaches
[[coverage.exclude]]
module = "acq_fft_twiddle"
text = ["if (value > 20'sd32767) begin", "end else if (value < -20'sd32768) begin"]
reason = "FFT inputs stay under 23,200 in magnitude (the rotation's output), and halving butterflies and twiddles of magnitude at most one never grow them, so the twiddle's saturation is unreachable"

[[coverage.exclude]]
module = "acq_seq"
text = ["default: state <= IDLE;"]
reason = "the state register holds only its six named states from reset on, and no input produces the two unused codes"
