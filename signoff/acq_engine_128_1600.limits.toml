# Acquisition engine at 128 correlators, 1.6 GHz grade: the specification's
# limits with the core clock at 625 ps, on the outline of the 1.47 GHz part
kind = "block"
kit = "asap7"

# Ceiling at twice the 92,522 cells of the first synthesis at 128 correlators
cells = 185000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power of the specification scaled by the clock, 680 / 625
[power]
macro_mw.fakeram_256x128 = 1.64
macro_mw.fakeregfile_128x64 = 1.09
macro_mw.fakeregfile_64x64 = 1.09

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Sample stream from the abutting capture memory, whose output and input
# timing does not scale with the clock
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Register port to the control processor across the die
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clock, reset, scan and test ports, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Outline of the 1.47 GHz part, so that the grade drops into its place
[[goal]]
figure = "die_area_um2"
min = 74350
max = 75550

# Pass overhead beyond 1,023 cycles a block, in every run that prints it
[[goal]]
figure = "bench_max_pass_overhead_cycles"
max = 33999
