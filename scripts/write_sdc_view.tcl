# SDC view of one mode for the routed design, in plain SDC (sta, both corners loaded)
# The project's constraints are read as after the clock tree and written out
# again command by command, each variable replaced by what it held.

set source_sdc $::env(VIEW_CONSTRAINTS)
set view_sdc $::env(VIEW_SDC)

# Routed design at SS and FF
define_corners slow fast
foreach file $::env(VIEW_SLOW_LIBS) {
  read_liberty -corner slow $file
}
foreach file $::env(VIEW_FAST_LIBS) {
  read_liberty -corner fast $file
}
read_verilog $::env(VIEW_NETLIST)
link_design acq_engine
read_spef -corner slow $::env(VIEW_SPEF)
read_spef -corner fast $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $source_sdc

# Rewrite
# Only the object queries below may stay inside brackets, and only these
# commands may be written, so that any new construct in the project's
# constraints stops the script instead of slipping into the view.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers}
set sdc_commands {create_clock create_generated_clock set_propagated_clock set_clock_latency
  set_clock_uncertainty set_clock_transition set_clock_groups set_clock_gating_check
  set_timing_derate set_case_analysis set_driving_cell set_input_transition set_load
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
  set_max_fanout group_path set_sense}

# Text of a value that a variable held: objects by name, words as they are
proc value_text { value } {
  set words {}
  foreach word $value {
    if { [regexp {^_[0-9a-f]+_p_(Pin|Port|Clock|Instance|Net)$} $word -> type] } {
      set query [dict get {Pin get_pins Port get_ports Clock get_clocks Instance get_cells Net get_nets} $type]
      lappend words "\[$query {[get_full_name $word]}\]"
    } elseif { [regexp {^_[0-9a-f]+_p_} $word] } {
      error "no SDC form for $word"
    } else {
      lappend words $word
    }
  }
  return [join $words]
}

# Early and late arrival of the rising clock at a pin, at one corner
proc arrival_text { pin clock corner } {
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    error "no arrival of $clock at [get_full_name $pin] at $corner"
  }
  return "$early:$late"
}

# Complete commands of a script, with comments and blank lines between them
proc script_items { text } {
  set items {}
  set command ""
  foreach line [split $text \n] {
    if { $command eq "" } {
      set bare [string trim $line]
      if { $bare eq "" } {
        lappend items [list blank ""]
        continue
      }
      if { [string index $bare 0] eq "#" } {
        lappend items [list comment $bare]
        continue
      }
      set command $bare
    } else {
      append command \n $line
    }
    if { [info complete $command\n] } {
      lappend items [list command $command]
      set command ""
    }
  }
  if { $command ne "" } {
    error "unfinished command at the end: $command"
  }
  return $items
}

proc resolve { command } {
  global substitutes
  set text ""
  while { [regexp -indices {(\{\*\})?\$(?:::)?(\w+)} $command whole expansion name] } {
    set name [string range $command {*}$name]
    if { ![dict exists $substitutes $name] } {
      error "\$$name is set nowhere before it is used: $command"
    }
    set value [dict get $substitutes $name]
    if { [lindex $expansion 0] < 0 && ![regexp {^\[.*\]$} $value] && [regexp {\s} $value] } {
      set value "{$value}"
    }
    append text [string range $command 0 [lindex $whole 0]-1] $value
    set command [string range $command [lindex $whole 1]+1 end]
  }
  append text $command
  check_queries $text
  return $text
}

# Commands in brackets outside braces
proc check_queries { text } {
  global queries
  set depth 0
  for { set index 0 } { $index < [string length $text] } { incr index } {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { incr depth -1 }
      "\$" {
        if { $depth == 0 } {
          error "variable left in: $text"
        }
      }
      "\[" {
        if { $depth == 0 } {
          regexp {^\s*([^\s\]]+)} [string range $text $index+1 end] -> call
          if { $call ni $queries } {
            error "$call is no object query: $text"
          }
        }
      }
    }
  }
}

set substitutes {}
set output {}
proc emit { line } {
  global output
  lappend output $line
}

proc rewrite { items } {
  global substitutes sdc_commands queries
  foreach item $items {
    lassign $item kind text
    switch $kind {
      blank {
        if { [lindex $::output end] ne "" } {
          emit ""
        }
        continue
      }
      comment {
        emit $text
        continue
      }
    }
    regexp {^(\S+)} $text -> verb
    if { $verb eq "source" } {
      continue
    }
    if { $verb eq "set" } {
      if { ![regexp {^set\s+(?:::)?(\w+)\s+(.*)$} $text -> name value] } {
        error "unreadable set: $text"
      }
      # The value read back is the last one the variable held.
      if { [dict exists $substitutes $name] } {
        error "$name is set twice: $text"
      }
      if { [regexp {^\[\s*(\S+)} $value -> call] && $call in $queries } {
        dict set substitutes $name [resolve $value]
      } else {
        dict set substitutes $name [value_text [set ::$name]]
        if { [regexp {^\[\s*at_mean_arrival\s+(\S+)\s*\]$} $value -> clock] } {
          reference_comment $clock [set ::$name]
        }
      }
      continue
    }
    if { $verb eq "if" } {
      set words [string range $text 2 end]
      set chosen {}
      while { [llength $words] > 0 } {
        set words [lassign $words condition body]
        if { [uplevel #0 [list expr $condition]] } {
          set chosen $body
          break
        }
        set next [lindex $words 0]
        if { $next eq "elseif" } {
          set words [lrange $words 1 end]
        } elseif { $next eq "else" } {
          set chosen [lindex $words 1]
          break
        } elseif { [llength $words] > 0 } {
          error "unreadable if: $text"
        }
      }
      rewrite [script_items $chosen]
      continue
    }
    if { $verb ni $sdc_commands } {
      error "$verb is not written into a view: $text"
    }
    emit [resolve $text]
  }
}

# Where the port delays count from, with the figures behind the choice
proc reference_comment { clock value } {
  set at [lsearch -exact $value -reference_pin]
  if { $at < 0 } {
    error "no reference pin for $clock: the clock is not propagated"
  }
  set pin [lindex $value $at+1]
  set arrivals {}
  foreach corner {slow fast} {
    lappend arrivals [format "%s %s (mean %.1f)" $corner [arrival_text $pin $clock $corner] \
      [mean_clock_arrival $clock $corner]]
  }
  emit "# $clock: the register nearest the mean clock arrival at both corners is"
  emit "# [get_full_name $pin]. Its early:late arrival in ps is"
  emit "# [join $arrivals {, }]."
}

set channel [open $source_sdc]
set source_text [read $channel]
close $channel
rewrite [script_items $source_text]

# The view
set header [list \
  "# Generated by scripts/write_sdc_view.tcl (sta) from [file tail $source_sdc]," \
  "# [file tail $::env(VIEW_NETLIST)] and [file tail $::env(VIEW_SPEF)] of the routed design. Do not edit:" \
  "# it is written again with every layout." \
  "#" \
  "# Port delays count from the clock arrival at a named register (-reference_pin)," \
  "# which the timer measures at each corner. No file is sourced and no variable" \
  "# is used." \
  "" \
  "set_units -time ps -capacitance fF" \
  ""]
while { [lindex $output end] eq "" } {
  set output [lrange $output 0 end-1]
}
set channel [open $view_sdc w]
puts $channel [join [concat $header $output] \n]
close $channel
puts "[file tail $view_sdc]: [llength $output] lines from [file tail $source_sdc]"
