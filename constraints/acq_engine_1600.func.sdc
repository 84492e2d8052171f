# acq_engine, functional mode of the 1.6 GHz grade (ps, fF)
# The constraints of the 1.47 GHz part with the core clock at 625 ps. The
# stream and register port budgets stay in picoseconds, since the capture
# memory and the register port's wiring do not scale with the core clock; the
# test ports keep a quarter of the period. The released parts keep their own
# file unchanged.

# Clocks
create_clock -name clk -period 625 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays carry 10% each way in
# place of the 5% that the slow and fast cell libraries get.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test pins
# Scan is off in functional use, and the reset synchronizers stay in the path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {s_axis_tready scan_out[*]}]
set_load 10 [get_ports {reg_ack reg_rdata[*] reg_irq}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival reg_clk]

# Sample stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core_outside -max 270 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 300 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Register port
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$port_outside -max 2500 $register_inputs
set_input_delay {*}$port_outside -min 0 $register_inputs
set_output_delay {*}$port_outside -max 2500 $register_outputs
set_output_delay {*}$port_outside -min 0 $register_outputs

# Core reset, scan and test pins
set test_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 156.25 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 156.25 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Crossings
# clk and reg_clk are asynchronous. The core copies the configuration in the
# cycle after its synchronized start request and checks the request again four
# cycles later, so the request and the configuration must both arrive within
# one core period (625 ps). The bound goes by clock rather than by register
# name, so it holds for every crossing in the flat netlist, and hold between
# the two clocks is cut.

# Port to core: start request and the configuration held behind it
set_max_delay 625 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The port's reset pin also has a two-flop synchronizer on clk in the
# sequencer, so that the core sees a port reset before the port's logic has
# acted. Its arrival counts the port's budget of 2,500 ps from reg_clk, so
# the bound is that budget plus one core period inside the block.
set_max_delay 3125 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks clk]

# The core's reset pin also has a two-flop synchronizer on reg_clk in the
# register port, so that the port knows when the core's reset has acted. Its
# arrival counts the pin's budget of 156.25 ps from clk, so the bound is that
# budget plus one core period inside the block, as for reg_rst_n. Scan shift
# restores hold between the clocks in the layout, and this bound leaves
# repair room for it.
set_max_delay 781.25 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks reg_clk]

# Core to port: acknowledge, status flags and results held while done is high
set_max_delay 625 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
