# Stall copies and broadcast leaves: setup slack, reach and sample latency

source $::env(SCRIPTS_DIR)/load.tcl

set stage [expr { [info exists ::env(REACH_STAGE)] ? $::env(REACH_STAGE) : "3_place" }]
set odb_file [expr { [info exists ::env(REACH_ODB)] ? $::env(REACH_ODB) : "$::env(RESULTS_DIR)/$stage.odb" }]
set sdc_file [expr { [info exists ::env(REACH_SDC)] ? $::env(REACH_SDC) : "$::env(RESULTS_DIR)/$stage.sdc" }]
set report_file [expr { [info exists ::env(REACH_REPORT)] ? $::env(REACH_REPORT) : "$::env(REPORTS_DIR)/reach.txt" }]

# Design and parasitics
# The database may be a copy outside the flow's results, so it is read here
# rather than through load_design, which looks only there. Inner steps such
# as 5_2_route write no SDC, and take the last one written before them.
if { ![file exists $sdc_file] } {
  set earlier {}
  foreach file [lsort [glob -nocomplain $::env(RESULTS_DIR)/*.sdc]] {
    if { [string compare [file tail $file] $stage.sdc] < 0 } {
      set earlier $file
    }
  }
  set sdc_file $earlier
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
read_sdc $sdc_file
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
# Extracted parasitics reach the timer only through a SPEF file. Extraction
# refuses a layout with shorts, and the placement estimate then stands in,
# which the report says.
set parasitics "placement estimate"
if { ![regexp {^[34]_} $stage] } {
  set spef_file "[file rootname $report_file].spef"
  define_process_corner -ext_model_index 0 X
  if { [catch { extract_parasitics -ext_model_file $::env(RCX_RULES) } message] } {
    set parasitics "placement estimate, as extraction failed ([lindex [split $message "\n"] 0])"
  } else {
    write_spef $spef_file
    read_spef $spef_file
    set parasitics "extracted"
  }
}
if { $parasitics != "extracted" } {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# Plan
# NUM_CORRELATORS comes from the make call, else from the RTL's default. One
# leaf and one stall copy serve each two groups, and two more stall copies
# serve the front end and the code generator.
if { [info exists ::env(NUM_CORRELATORS)] && $::env(NUM_CORRELATORS) != "" } {
  set correlators $::env(NUM_CORRELATORS)
} else {
  set rtl [open [file join [file dirname [info script]] .. rtl acq_engine.sv]]
  if { ![regexp {NUM_CORRELATORS\s*=\s*([0-9]+)} [read $rtl] -> correlators] } {
    error "no NUM_CORRELATORS default in rtl/acq_engine.sv"
  }
  close $rtl
}
set groups [expr { $correlators / 8 }]
set built_groups 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    incr built_groups
  }
}
set regions [expr { ($groups + 1) / 2 }]
set planned_leaves $regions
set planned_stall_copies [expr { $regions + 2 }]
set leaf_bits 34
set latency 5

# Registers and their pins
# Scan pins and clock pins are not functional inputs, so a reach ends only at
# a data, enable or macro input. The scan chain would otherwise make every
# flop reach the next one in its chain.
proc is_register { master } {
  return [expr { [$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} [$master getName]] }]
}

proc is_functional_input { iterm } {
  return [expr { [$iterm isInputSignal]
    && [lsearch -exact { CLK clk rclk wclk SI SE } [[$iterm getMTerm] getName]] < 0 }]
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Registers reached from some nets through logic, up to the next registers
proc fanout_registers { nets } {
  set reached {}
  set seen {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![is_functional_input $iterm] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_register [$inst getMaster]] } {
        dict set reached $inst 1
      } else {
        lappend nets {*}[output_nets $inst]
      }
    }
  }
  return [dict keys $reached]
}

# Names as written in the netlist, without the database's escapes
proc plain_name { inst } {
  return [string map { "\\" "" } [$inst getName]]
}

proc group_of { inst } {
  if { [regexp {^g_group\[([0-9]+)\]} [plain_name $inst] -> group] } {
    return $group
  }
  return {}
}

proc unit_of { inst } {
  set name [plain_name $inst]
  return [expr { [string first . $name] > 0 ? [lindex [split $name .] 0] : "top level" }]
}

# Groups as ranges with their correlators: 0-1 (0-15)
proc group_ranges { groups } {
  set text {}
  set groups [lsort -integer -unique $groups]
  set first {}
  foreach group [concat $groups end] {
    if { $first != {} && ($group == "end" || $group != $last + 1) } {
      set span [expr { $first == $last ? $first : "$first-$last" }]
      lappend text "$span ([expr { 8 * $first }]-[expr { 8 * $last + 7 }])"
      set first {}
    }
    if { $group == "end" } {
      break
    }
    if { $first == {} } {
      set first $group
    }
    set last $group
  }
  return [join $text ", "]
}

proc format_slack { slack } {
  if { $slack >= 1e29 } {
    return "unconstrained"
  }
  return [format "%.1f ps" [expr { [sta::time_ui_sta $slack] * 1e12 }]]
}

# Stall copies and leaves by register, bits together
# stall_copy_front, stall_copy_code and g_region[r].stall_copy are stall
# copies, and the leaf_* bits of one region make one leaf.
set copies {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if { ![is_register [$inst getMaster]] } {
    continue
  }
  if { [regexp {^(.*stall_copy[a-z_]*)(\[[0-9]+\])?\$} $name -> copy] } {
    dict lappend copies [list stall $copy] $inst
  } elseif { [regexp {^(.*)\.leaf_[a-z]+(\[[0-9]+\])?\$} $name -> region] } {
    dict lappend copies [list leaf "$region.leaf_*"] $inst
  }
}

proc centre { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set count [llength $insts]
  return [list [ord::dbu_to_microns [expr { round($x / $count) }]] [ord::dbu_to_microns [expr { round($y / $count) }]]]
}

set lines {}
set faults {}
set leaf_groups {}
set leaf_places {}
set stall_count 0
set leaf_count 0
set worst_slack 1e30
set reached_groups {}
foreach key [lsort -dictionary [dict keys $copies]] {
  set members [dict get $copies $key]
  lassign $key kind copy
  if { $kind == "stall" } {
    incr stall_count
  } elseif { [llength $members] == $leaf_bits } {
    incr leaf_count
  } else {
    lappend faults "leaf $copy has [llength $members] of $leaf_bits bits"
  }

  set slack 1e30
  set nets {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend nets [$iterm getNet]
        set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if { [string is double -strict $pin_slack] && $pin_slack < $slack } {
          set slack $pin_slack
        }
      }
    }
  }
  if { $slack < $worst_slack } {
    set worst_slack $slack
  }
  if { $slack < 0 } {
    lappend faults "$copy misses setup by [format_slack [expr { -$slack }]]"
  }

  set reached {}
  set units {}
  foreach inst [fanout_registers $nets] {
    set group [group_of $inst]
    if { $group != {} } {
      lappend reached $group
    } else {
      lappend units [unit_of $inst]
    }
  }
  lappend reached_groups {*}$reached
  set reach [expr { $reached == {} ? "no group" : "groups [group_ranges $reached]" }]
  if { $units != {} } {
    append reach ", also [join [lsort -unique $units] { }]"
  }
  lappend lines [format "%-5s %-36s %3d  %13s  %s" $kind $copy [llength $members] [format_slack $slack] $reach]
  if { $kind == "leaf" } {
    dict set leaf_groups $copy [lsort -integer -unique $reached]
    dict set leaf_places $copy [centre $members]
  }
}

# Leaf distances
# From the centre of each leaf's flops to the centre of each group it
# reaches, in Manhattan distance
set group_cells {}
foreach inst [$block getInsts] {
  set group [group_of $inst]
  if { $group != {} && ![[$inst getMaster] isBlock] } {
    dict lappend group_cells $group $inst
  }
}
set distance_lines {}
dict for { copy served } $leaf_groups {
  lassign [dict get $leaf_places $copy] x y
  set distances {}
  foreach group $served {
    lassign [centre [dict get $group_cells $group]] group_x group_y
    lappend distances [format "%.1f um to group %d" [expr { abs($x - $group_x) + abs($y - $group_y) }] $group]
  }
  lappend distance_lines [format "%-36s at (%.1f, %.1f) um, %s" $copy $x $y [join $distances ", "]]
}

if { $built_groups != $groups } {
  lappend faults "the design has $built_groups groups and the plan $groups (NUM_CORRELATORS $correlators)"
}
if { $stall_count < $planned_stall_copies } {
  lappend faults "$stall_count stall copies of $planned_stall_copies planned"
}
if { $leaf_count < $planned_leaves } {
  lappend faults "$leaf_count leaves of $planned_leaves planned"
}
set unreached {}
for { set group 0 } { $group < $groups } { incr group } {
  if { [lsearch -exact $reached_groups $group] < 0 } {
    lappend unreached $group
  }
}
if { $unreached != {} } {
  lappend faults "groups [join $unreached { }] reached by no stall copy or leaf"
}

# Sample latency
# Registers are counted in edges after the port: the port register is edge 0
# and each correlator's accumulator must be edge 5, through the wipeoff, root,
# leaf and product registers.
set depth {}
set nets {}
foreach bterm [$block getBTerms] {
  if { [string match {s_axis_tdata*} [$bterm getName]] && [$bterm getNet] != "NULL" } {
    lappend nets [$bterm getNet]
  }
}
set frontier [fanout_registers $nets]
set edge_lines {}
for { set edge 0 } { $edge <= $latency && [llength $frontier] > 0 } { incr edge } {
  set fresh {}
  foreach inst $frontier {
    if { ![dict exists $depth $inst] } {
      dict set depth $inst $edge
      lappend fresh $inst
    }
  }
  set kinds {}
  foreach inst $fresh {
    dict incr kinds [regsub -all {\[[0-9]+\]} [regsub {\$.*$} [plain_name $inst] {}] {[*]}]
  }
  set summary {}
  foreach kind [lsort [dict keys $kinds]] {
    lappend summary "$kind [dict get $kinds $kind]"
  }
  lappend edge_lines [format "edge %d  %5d registers  %s" $edge [llength $fresh] \
    [expr { [llength $summary] > 6 ? "[join [lrange $summary 0 5] {, }], ..." : [join $summary {, }] }]]
  set nets {}
  foreach inst $fresh {
    lappend nets {*}[output_nets $inst]
  }
  set frontier [fanout_registers $nets]
}

# Bit 0 of every accumulator follows the code sign alone, because the wiped
# samples are even, so only the bits that the sample reaches are judged.
set early {}
set sample_bits 0
set halves_on_time {}
foreach inst [$block getInsts] {
  if { ![regexp {^g_group\[([0-9]+)\]\.u_group\.g_lane\[([0-9])\]\.acc_([iq])\[} [plain_name $inst] -> group lane half]
    || ![dict exists $depth $inst] } {
    continue
  }
  incr sample_bits
  if { [dict get $depth $inst] == $latency } {
    dict set halves_on_time [expr { 8 * $group + $lane }] $half 1
  } else {
    lappend early [plain_name $inst]
  }
}
set on_time 0
set missing_correlators {}
for { set correlator 0 } { $correlator < $correlators } { incr correlator } {
  if { [dict exists $halves_on_time $correlator] && [dict size [dict get $halves_on_time $correlator]] == 2 } {
    incr on_time
  } else {
    lappend missing_correlators $correlator
  }
}
if { $early != {} } {
  lappend faults "[llength $early] accumulator bits before edge $latency, such as [lindex $early 0]"
}
if { $missing_correlators != {} } {
  lappend faults "correlators [join [lrange $missing_correlators 0 9] { }] not reached at edge $latency"
}

# Report
set report [open $report_file w]
puts $report "stage $stage, $correlators correlators in $groups groups, parasitics $parasitics"
puts $report "planned: $planned_stall_copies stall copies, $planned_leaves leaves; found: $stall_count stall copies, $leaf_count leaves"
puts $report ""
puts $report [format "%-5s %-36s %3s  %13s  %s" kind register bits "setup slack" "groups reached (correlators)"]
foreach line $lines {
  puts $report $line
}
puts $report ""
puts $report "leaf distances"
foreach line $distance_lines {
  puts $report $line
}
puts $report ""
puts $report "sample from s_axis_tdata"
foreach line $edge_lines {
  puts $report $line
}
puts $report "accumulators at edge $latency: $on_time of $correlators correlators, I and Q, $sample_bits bits"
puts $report ""
foreach fault $faults {
  puts $report "fault: $fault"
}
close $report

set verdict [expr { $faults == {} ? "PASS" : "FAIL" }]
set fault_text [expr { $faults == {} ? "no faults" : "[llength $faults] [expr { [llength $faults] == 1 ? "fault" : "faults" }] in [file tail $report_file]" }]
puts "reach: $verdict $stage, $stall_count of $planned_stall_copies stall copies, $leaf_count of $planned_leaves leaves,\
  $on_time of $correlators correlators at edge $latency, worst slack [format_slack $worst_slack]\
  ([lindex [split $parasitics ,] 0]), $fault_text"
exit [expr { $faults != {} }]
