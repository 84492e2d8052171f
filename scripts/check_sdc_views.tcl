# Worst setup and hold slack by port group of the routed netlist at one corner,
# under the project's constraints or under an SDC view (sta)

foreach file $::env(CHECK_LIBS) {
  read_liberty $file
}
read_verilog $::env(CHECK_NETLIST)
link_design acq_engine
read_spef $::env(CHECK_SPEF)

# Constraints
# The project's constraints count from the registers only once they are told
# that the tree is built. A view must not need that, nor leave a variable or
# a proc behind.
set source $::env(CHECK_SOURCE)
if { $source eq "project" } {
  set ::clock_tree_built 1
}
proc read_constraints { file check } {
  foreach name [info globals] {
    set before(variable,$name) 1
  }
  foreach name [info commands] {
    set before(command,$name) 1
  }
  puts "constraints-begin"
  uplevel #0 [list read_sdc $file]
  puts "constraints-end"
  if { !$check } {
    return
  }
  set left {}
  foreach name [info globals] {
    if { ![info exists before(variable,$name)] } {
      lappend left "variable $name"
    }
  }
  # Objects that the queries return stand as commands of their own.
  foreach name [info commands] {
    if { ![info exists before(command,$name)] && ![regexp {^_[0-9a-f]+_p_\w+$} $name] } {
      lappend left "command $name"
    }
  }
  if { [llength $left] } {
    error "the constraints left behind: [join $left {, }]"
  }
}
read_constraints $::env(CHECK_SDC) [expr { $source eq "view" }]

# Slack in ps of the worst constrained path end, or none
proc worst { ends } {
  set slack none
  foreach end $ends {
    if { [$end is_unconstrained] } {
      continue
    }
    set value [sta::time_sta_ui [$end slack]]
    if { $slack eq "none" || $value < $slack } {
      set slack $value
    }
  }
  if { $slack eq "none" } {
    return $slack
  }
  return [format %.3f $slack]
}

set out [open $::env(CHECK_OUT) w]
puts $out "mode $::env(CHECK_MODE)"
puts $out "corner $::env(CHECK_CORNER)"
puts $out "source $source"

# Reference registers
# Port delays count from a register nearest the mean clock arrival. The
# view names one register for both corners, and a session of one corner may
# choose another with the same mean but a wider early to late spread, which
# moves the port slacks by the difference. Each session gives the arrival at
# its references and the mean, so that the comparison can take it out.
set references {}
if { $source eq "project" } {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    dict set references $clock $label
  }
} else {
  set channel [open $::env(CHECK_SDC)]
  foreach { all clock label } [regexp -all -inline {set_input_delay -clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel]] {
    dict set references $clock $label
  }
  close $channel
  source /opt/signoff/sdc.tcl
}
dict for { clock label } $references {
  set mean [lindex [dict values [lindex [::clock_arrival::measure $clock] 2]] 0]
  set vertex [lindex [[get_pins $label] vertices] 0]
  set early [lindex [dict values [::clock_arrival::edges $vertex rise min]] 0]
  set late [lindex [dict values [::clock_arrival::edges $vertex rise max]] 0]
  puts $out [format "reference %s %s early %.3f late %.3f mean %.3f" $clock $label \
    [sta::time_sta_ui $early] [sta::time_sta_ui $late] [sta::time_sta_ui $mean]]
}

# Port groups
set port_groups {
  stream_inputs    from {s_axis_tdata[*] s_axis_tvalid}
  s_axis_tready    to   {s_axis_tready}
  register_inputs  from {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}
  register_outputs to   {reg_ack reg_rdata[*] reg_irq}
  test_inputs      from {rst_n test_mode scan_en scan_in[*]}
  scan_out         to   {scan_out[*]}
}
foreach { group direction patterns } $port_groups {
  set ports {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if { [llength $matched] == 0 } {
      error "$group: no port matches $pattern"
    }
    lappend ports {*}$matched
  }
  set setup [worst [find_timing_paths -$direction $ports -path_delay max -group_path_count 1 -endpoint_path_count 1]]
  set hold [worst [find_timing_paths -$direction $ports -path_delay min -group_path_count 1 -endpoint_path_count 1]]
  puts $out "group $group setup $setup hold $hold"
}

# Register to register
# Paths start at register clock pins. Ends at output ports are dropped, so
# each path group is searched one end deeper than there are outputs.
set depth [expr { [llength [all_outputs]] + 1 }]
set registers [all_registers -clock_pins]
set slacks {}
foreach side { max min } {
  set ends {}
  foreach end [find_timing_paths -from $registers -path_delay $side -group_path_count $depth -endpoint_path_count 1] {
    if { ![get_property [$end pin] is_port] } {
      lappend ends $end
    }
  }
  lappend slacks [worst $ends]
}
puts $out "group internal setup [lindex $slacks 0] hold [lindex $slacks 1]"

# Whole design
set setup [worst [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]]
set hold [worst [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1]]
puts $out "group all setup $setup hold $hold"
close $out
puts "[file tail $::env(CHECK_OUT)]: written"
