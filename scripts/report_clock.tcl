# Clock latency and skew of a saved stage at one corner (CLOCK_CORNER slow or fast)
set corner $::env(CLOCK_CORNER)
set stage $::env(STAGE)
set library_list [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach file [concat $::env($library_list) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics as the stage has them
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} elseif { [regexp {^(5_2|5_3|5_route|6_)} $stage] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics extracted
} elseif { [string match 5_1* $stage] } {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Rising-edge arrival at a pin, midway between early and late
proc arrival { pin clock } {
  sta::with_output_to_variable text [list report_arrival $pin]
  if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return {}
}

# Registers that a data port reaches or that drive an output port; ports held
# constant by case analysis do not count
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if { [sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]] eq "X" } {
    lappend data_inputs $port
  }
}
set port_cells {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if { [get_property $pin is_port] } {
    continue
  }
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

# Macros, which are no sinks of the tree
set macro_masters {}
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
    lappend macro_cells [get_cells [$inst getName]]
  }
}

set report [open $::env(REPORT_FILE) w]
puts $report "stage $stage, corner $corner, parasitics $parasitics"
foreach clock { clk reg_clk } {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set time [arrival $pin $clock]
    if { $time == {} } {
      continue
    }
    if { [get_property $cell ref_name] ni $macro_masters && ![string match ICG* [get_property $cell ref_name]] } {
      lappend registers [list [get_full_name $pin] $time [get_full_name $cell]]
    }
  }
  foreach cell $macro_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [sta::is_clock $pin] && [set time [arrival $pin $clock]] != {} } {
        lappend macros [list [get_full_name $pin] $time]
      }
    }
  }
  if { [llength $registers] == 0 } {
    puts $report "\n$clock: no register with a propagated arrival"
    continue
  }
  set times [lmap entry $registers { lindex $entry 1 }]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set sorted [lsort -real -index 1 $registers]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  puts $report "\n$clock: [llength $registers] registers"
  puts $report [format "  insertion delay  min %.1f  mean %.1f  max %.1f ps" [lindex $first 1] $mean [lindex $last 1]]
  puts $report [format "  skew             %.1f ps (%s to %s)" [expr { [lindex $last 1] - [lindex $first 1] }] \
    [lindex $first 0] [lindex $last 0]]

  # Port registers against the mean
  set worst {}
  set count 0
  foreach entry $registers {
    lassign $entry pin time cell
    if { ![dict exists $port_cells $cell] } {
      continue
    }
    incr count
    set offset [expr { $time - $mean }]
    if { $worst == {} || abs($offset) > abs([lindex $worst 1]) } {
      set worst [list $pin $offset]
    }
  }
  if { $count > 0 } {
    puts $report [format "  port registers   %d, farthest from the mean %+.1f ps (%s)" $count \
      [lindex $worst 1] [lindex $worst 0]]
  }

  # SRAM clock pins against the mean
  foreach entry [lsort -index 0 $macros] {
    lassign $entry pin time
    puts $report [format "  SRAM %-44s %+.1f ps" $pin [expr { $time - $mean }]]
  }
}
puts $report ""
close $report
report_clock_skew -clock {clk reg_clk} >> $::env(REPORT_FILE)
