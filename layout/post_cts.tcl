# Port clock delay
# Scan shift runs both clocks in phase, and the register port's small tree
# comes about 80 ps before the core tree. Buffers ahead of the reg_clk tree
# bring it level with the core tree at SS, so that the shift paths between
# the two clocks meet hold without a few hundred hold buffers at the
# configuration copies in the crowded front-end fence.
proc latency_midpoint { clock } {
  sta::with_output_to_variable text [list report_clock_latency -clock $clock -corner slow]
  regexp {([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late
  return [expr { ($early + $late) / 2 }]
}

set port_clock_net [get_full_name [get_nets -of_objects [get_ports reg_clk]]]
set delay_buffers 0
estimate_parasitics -placement
while { $delay_buffers < 8 && [latency_midpoint clk] - [latency_midpoint reg_clk] > 12 } {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $port_clock_net \
    -buffer_name reg_clk_delay -net_name reg_clk_delay
  estimate_parasitics -placement
  incr delay_buffers
}
puts [format "post_cts: %d delay buffers ahead of reg_clk, insertion midpoints %.1f (clk) and %.1f (reg_clk) ps" \
  $delay_buffers [latency_midpoint clk] [latency_midpoint reg_clk]]

# Constraints against the built tree
# The port delays now count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# Scan shift
# The functional constraints hold scan_en at 0 and cut hold between the two
# clocks. Both matter in scan shift, where the clocks run in phase at 10 ns,
# so both come back here and the shift paths get hold repair. scan_en
# switches only in shift, so its setup is not timed against the core clock.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Port buffers
# Placement leaves the ports without buffers. Sign-off wants a buffer or
# inverter between each port and any other gate, so the ports that meet other
# gates get a buffer here, before repair sizes it.
#
# With ISOLATE_OUTPUT_PORTS set, an output port whose net also feeds gates
# inside the block gets a buffer that drives the port alone, the usual
# boundary rule: a timing model then has no gate with an input on an output
# port's net, which the model writer slows as if that input could switch at
# any time.
set isolate_outputs [expr { [info exists ::env(ISOLATE_OUTPUT_PORTS)] && $::env(ISOLATE_OUTPUT_PORTS) }]
set port_buffers 0
set isolated_ports 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if { $net == "NULL" || [$port getSigType] != "SIGNAL" } {
    continue
  }
  if { $isolate_outputs && [$port getIoType] == "OUTPUT" } {
    set inner_loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr inner_loads
      }
    }
    if { $inner_loads > 0 } {
      set escaped [regsub -all {([][])} [$port getName] {\\\1}]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports $escaped] \
        -buffer_name port_buffer -net_name port_net
      incr isolated_ports
      continue
    }
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { $bare } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
      -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
}
puts "post_cts: $port_buffers port buffers, $isolated_ports output ports isolated"

# Repair may hand a port's loads back to the port net when it removes or
# moves buffers, which leaves the port meeting logic again. The port nets
# are therefore kept as they are from here on.
set kept_ports 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if { $net != "NULL" && [$port getSigType] == "SIGNAL" } {
    $net setDoNotTouch 1
    incr kept_ports
  }
}
puts "post_cts: $kept_ports port nets kept"

estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
