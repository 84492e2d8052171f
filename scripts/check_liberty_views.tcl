# Port timing at one corner of the routed design (CHECK_ROLE routed) or of
# its timing model (CHECK_ROLE model), for the Liberty view check (sta)

set role $::env(CHECK_ROLE)
foreach file $::env(CHECK_LIBS) {
  read_liberty $file
}

if { $role eq "routed" } {
  read_verilog $::env(CHECK_NETLIST)
  link_design acq_engine
  read_spef $::env(CHECK_SPEF)
} else {
  # A one-instance netlist around the model, with ports named as the model's
  read_liberty $::env(CHECK_MODEL)
  set cell [lindex [get_lib_cells */acq_engine] 0]
  set declarations {}
  set connections {}
  set names {}
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    if { [$port is_pwr_gnd] } {
      continue
    }
    set name [$port name]
    set direction [get_property $port direction]
    lappend names $name
    if { [$port is_bus] } {
      set bits {}
      set members [$port member_iterator]
      while { [$members has_next] } {
        lappend bits [[$members next] name]
      }
      $members finish
      set indices [lmap bit $bits { regsub {.*\[(\d+)\]$} $bit {\1} }]
      lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
      lappend connections ".$name\({[join $bits {, }]}\)"
    } else {
      lappend declarations "  $direction $name;"
      lappend connections ".$name\($name\)"
    }
  }
  $iterator finish
  set wrapper $::env(CHECK_WRAPPER)
  set channel [open $wrapper w]
  puts $channel "module acq_engine_model ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  acq_engine model ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design acq_engine_model
}

# Clocks are propagated in both. With ideal clocks the timer takes the model's
# clock tree delay back out of its checks and clock-to-output arcs.
set ::clock_tree_built 1
puts "constraints-begin"
read_sdc $::env(CHECK_SDC)
puts "constraints-end"

proc ps { time } {
  return [sta::time_sta_ui $time]
}

# Ports
proc ports_of { patterns } {
  set ports {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if { [llength $matched] == 0 } {
      error "no port matches $pattern"
    }
    lappend ports {*}$matched
  }
  return $ports
}
set inputs [ports_of {s_axis_tdata[*] s_axis_tvalid rst_n reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set outputs [ports_of {s_axis_tready reg_ack reg_rdata[*] reg_irq}]

set out [open $::env(CHECK_OUT) w]
puts $out "role $role"
puts $out "corner $::env(CHECK_CORNER)"

# Setup and hold at the inputs
# Setup is the data delay less the capture clock's delay plus the flop's
# setup time; hold is the clock's delay less the data delay plus the hold
# time. An end under set_max_delay -ignore_clock_latency (a reset pin into the
# other domain's synchronizer) gives a "maxdelay" figure: the data
# delay plus the setup time, with no clock delay taken out.
foreach port $inputs {
  set found 0
  foreach edge { rise fall } {
    foreach side { max min } {
      set figures {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if { [$end is_unconstrained] } {
          continue
        }
        set data [expr { [ps [$end data_arrival_time]] - [ps [[[$end path] start_path] arrival]] }]
        set margin [ps [$end margin]]
        if { [$end is_check] } {
          set clock [ps [$end target_clk_delay]]
          set value [expr { $side eq "max" ? $data - $clock + $margin : $clock - $data + $margin }]
          set key "[$end check_role] [get_name [$end target_clk]]"
        } elseif { [$end is_path_delay] && $side eq "max" } {
          set value [expr { $data + $margin }]
          set key "maxdelay [get_name [$end target_clk]]"
        } else {
          continue
        }
        if { ![dict exists $figures $key] || $value > [dict get $figures $key] } {
          dict set figures $key $value
        }
      }
      dict for { key value } $figures {
        puts $out [format "input %s %s %s %.3f" [get_full_name $port] $edge $key $value]
        incr found
      }
    }
  }
  if { !$found } {
    puts $out "untimed [get_full_name $port]"
  }
}

# Clock to output, late and early
foreach port $outputs {
  set found 0
  foreach edge { rise fall } {
    foreach side { max min } {
      set figure {}
      foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if { [$end is_unconstrained] || ![$end is_output_delay] } {
          continue
        }
        set value [ps [$end data_arrival_time]]
        set clock [get_name [$end target_clk]]
        if { $figure eq "" || ($side eq "max" ? $value > [lindex $figure 1] : $value < [lindex $figure 1]) } {
          set figure [list $clock $value]
        }
      }
      if { $figure ne "" } {
        puts $out [format "output %s %s %s %s %.3f" [get_full_name $port] $edge \
          [dict get {max late min early} $side] {*}$figure]
        incr found
      }
    }
  }
  if { !$found } {
    puts $out "untimed [get_full_name $port]"
  }
}
close $out
puts "[file tail $::env(CHECK_OUT)]: written"
