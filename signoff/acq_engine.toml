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

# Crossings between clk and reg_clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "reset pins, synchronized to their clock by two flops for assertion and release; reg_rst_n also by two flops on clk in the sequencer, so that the core sees a port reset before the port has acted on it, and rst_n by two flops on reg_clk in the register port, so that the port takes no core status before the core's reset has acted"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "reg_rst_n"]
reason = "test_mode bypasses the reset synchronizers in scan shift, where the tester holds both resets inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.start_request", "u_seq.busy", "u_seq.done", "u_seq.not_started", "u_seq.start_ack"]
reason = "start request to the core, and the core's status back to the port, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_reset_sync.reset_tree"]
reason = "the port's synchronized reset, through two flops on clk in the sequencer; with the synchronized reg_rst_n it keeps the core from taking a request until the port's logic is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.core_up", "u_regs.up_echo", "u_seq.core_ready"]
reason = "link after a core reset: core_up is low from the core reset until the port's echo of it, synchronized by two flops in the core, has fallen, so the port's two flops see it low however short the reset; core_ready rises only after the echo has risen again, and the port accepts START only with both high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.blocks", "u_regs.shift", "u_regs.carrier_freq", "u_regs.carrier_phase", "u_regs.g1_init", "u_regs.g2_init", "u_regs.tap_first", "u_regs.tap_second", "u_regs.code_rate", "u_regs.nav_bits", "u_regs.bit_edge", "u_regs.rot_freq", "u_regs.rot_rate"]
reason = "configuration held stable by the port from the start request until the core's acknowledge, and copied by the core in the cycle after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_peak.peak_power", "u_peak.peak_correlator", "u_peak.peak_bin", "u_peak.power_sum"]
reason = "results held by the core while done is high, and copied by the port on the rise of its synchronized done"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from reg_clk to clk; they are transparent only in scan shift"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of word registers, so bits 1:0 are ignored as the interface specification states"

# A missing beat at a block end that costs two core cycles instead of one;
# results stay bit-exact, and only the gap_cost run resolves the extra cycles
[[fault]]
patch = "tests/faults/block_end_gap.patch"
fails = "bench"
