# Worst endpoints of a saved stage by class, at one corner: setup at slow, hold at fast
set corner $::env(CLASSES_CORNER)
set stage $::env(STAGE)
set report_file $::env(REPORT_FILE)
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set path_count 5000

# Libraries of the one corner
# With both corners loaded, the fast corner would be timed with slow delays.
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
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Classes
# Each end of a path is matched as "pin master" (or "port port"), and a path
# takes the first class whose start or end pattern matches. Scan comes first
# because its chains cross the clocks, and crossings go by the two clocks or
# by a set_max_delay on the path.
set rules {
  scan               {{^scan_(in|en)\[?|^scan_lockup}  {^scan_out\[|/SI |^scan_lockup}}
  crossings          {{}                               {}}
  {stream ports}     {{^s_axis_}                       {^s_axis_tready }}
  {register port}    {{^reg_|^u_regs\.}                {^reg_|^u_regs\.}}
  {SRAM inputs}      {{}                               { fake(ram|regfile)_}}
  {SRAM read}        {{ fake(ram|regfile)_}            {}}
  {stall and leaves} {{stall_copy|\.leaf_}             {stall_copy|\.leaf_}}
  {tap chain}        {{^g_group\[[0-9]+\]\.u_group\.taps\[}  {^g_group\[[0-9]+\]\.u_group\.taps\[}}
  rotation           {{^u_rotate\.}                    {^u_rotate\.}}
  FFT                {{^u_fft\.}                       {^u_fft\.}}
  peak               {{^u_peak\.}                      {^u_peak\.}}
}
set classes [concat [dict keys $rules] other]

set masters {}
foreach cell [all_registers -cells] {
  dict set masters [get_full_name $cell] [get_property $cell ref_name]
}

proc pin_text { pin } {
  global masters
  set name [get_full_name $pin]
  if { ![regexp {^(.*)/[^/]+$} $name -> instance] } {
    return "$name port"
  }
  if { ![dict exists $masters $instance] } {
    dict set masters $instance [get_property [get_cells -of_objects $pin] ref_name]
  }
  return "$name [dict get $masters $instance]"
}

proc classify { start end start_clock end_clock path_delay } {
  global rules
  dict for { class patterns } $rules {
    lassign $patterns start_pattern end_pattern
    if { $class eq "crossings" } {
      if { $path_delay || ($start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock) } {
        return $class
      }
    } elseif { ($start_pattern ne "" && [regexp $start_pattern $start])
               || ($end_pattern ne "" && [regexp $end_pattern $end]) } {
      return $class
    }
  }
  return other
}

proc clock_name { clock } {
  if { [catch { get_name $clock } name] } {
    return ""
  }
  return $name
}

# A path end is valid only until the next search, so its slack, ends and
# stages are read before the next one starts.
proc path_record { path_end } {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_text [pin_text $start]
  set end_text [pin_text $end]
  set class [classify $start_text $end_text \
    [clock_name [get_property $path_end startpoint_clock]] \
    [clock_name [get_property $path_end endpoint_clock]] [$path_end is_path_delay]]
  return [list [get_property $path_end slack] $class [get_full_name $start] [get_full_name $end] $path_end]
}

# Cell stages on the data path, after the launching cell, and how many of
# them are buffers or inverters
proc path_stages { path_end } {
  set start_cell [regsub {/[^/]+$} [get_full_name [get_property $path_end startpoint]] {}]
  set stages 0
  set buffers 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if { ![regexp {^(.*)/[^/]+$} $name -> cell] || $cell eq $start_cell
         || [get_property $pin direction] ne "output" } {
      continue
    }
    incr stages
    if { [regexp {^(BUF|INV|HB[0-9]|CKINV)} [get_property [get_cells -of_objects $pin] ref_name]] } {
      incr buffers
    }
  }
  return [list $stages $buffers]
}

# Worst endpoints of every path group
set records {}
foreach path_end [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1] {
  lappend records [path_record $path_end]
}
set records [lsort -real -index 0 $records]
set found_by "worst $path_count of each group"

set worst {}
set counts {}
foreach record $records {
  set class [lindex $record 1]
  dict incr counts $class
  if { ![dict exists $worst $class] } {
    dict set worst $class [concat [lrange $record 0 3] [path_stages [lindex $record 4]] [list $found_by]]
  }
}

# Targeted searches for the classes that the worst endpoints miss
proc ports_named { direction pattern } {
  set found {}
  foreach port [expr { $direction eq "in" ? [all_inputs -no_clocks] : [all_outputs] }] {
    if { [regexp $pattern [get_full_name $port]] } {
      lappend found $port
    }
  }
  return $found
}

# Scan inputs are left out, because the chain makes every register's worst
# hold path end at the next SI pin and would hide the functional paths.
proc register_pins { kind pattern } {
  set pins {}
  foreach pin [all_registers -${kind}_pins] {
    set text [pin_text $pin]
    if { [regexp $pattern $text] && ![regexp {/S[IE] } $text] } {
      lappend pins $pin
    }
  }
  return $pins
}

set functional_ends [concat [register_pins data .] [all_outputs]]

set searches {
  scan               {{-from scan_in ports} {list -from [ports_named in {^scan_in}]}
                      {-to scan_out ports} {list -to [ports_named out {^scan_out}]}
                      {-to SI pins} {list -to [get_pins */SI]}}
  crossings          {{-from reg_clk -to clk} {list -from [get_clocks reg_clk] -to [get_clocks clk]}
                      {-from clk -to reg_clk} {list -from [get_clocks clk] -to [get_clocks reg_clk]}}
  {stream ports}     {{-from s_axis inputs} {list -from [ports_named in {^s_axis_}]}
                      {-to s_axis_tready} {list -to [ports_named out {^s_axis_tready$}]}}
  {register port}    {{-from reg inputs} {list -from [ports_named in {^reg_}]}
                      {-to reg outputs} {list -to [ports_named out {^reg_}]}
                      {-to u_regs registers} {list -to [register_pins data {^u_regs\.}]}}
  {SRAM inputs}      {{-to SRAM inputs} {list -to [register_pins data { fake(ram|regfile)_}]}}
  {SRAM read}        {{-from SRAM clocks -to non-scan ends} {list -from [register_pins clock { fake(ram|regfile)_}] -to $functional_ends}}
  {stall and leaves} {{-from stall copies and leaves -to non-scan ends} {list -from [register_pins clock {stall_copy|\.leaf_}] -to $functional_ends}}
  {tap chain}        {{-to tap registers} {list -to [register_pins data {^g_group\[[0-9]+\]\.u_group\.taps\[}]}
                      {-from tap registers -to non-scan ends} {list -from [register_pins clock {^g_group\[[0-9]+\]\.u_group\.taps\[}] -to $functional_ends}}
  rotation           {{-to u_rotate registers} {list -to [register_pins data {^u_rotate\.}]}}
  FFT                {{-to u_fft registers} {list -to [register_pins data {^u_fft\.}]}}
  peak               {{-to u_peak registers} {list -to [register_pins data {^u_peak\.}]}}
}

dict for { class queries } $searches {
  if { [dict exists $worst $class] } {
    continue
  }
  set best {}
  foreach { description query } $queries {
    set options [eval $query]
    if { [llength [lindex $options 1]] == 0 || [llength [lindex $options end]] == 0 } {
      continue
    }
    foreach path_end [find_timing_paths -path_delay $side {*}$options -group_path_count 100 -endpoint_path_count 1] {
      set record [path_record $path_end]
      if { [lindex $record 1] eq $class && ($best == {} || [lindex $record 0] < [lindex $best 0]) } {
        set best [concat [lrange $record 0 3] [path_stages $path_end] [list "search $description"]]
      }
    }
  }
  if { $best != {} } {
    dict set worst $class $best
  }
}

# Report
proc format_slack { slack } {
  return [format "%.1f" $slack]
}

proc pin_or_port { name } {
  set pin [get_pins -quiet $name]
  return [expr { [llength $pin] ? $pin : [get_ports $name] }]
}

set ordered {}
foreach class $classes {
  if { [dict exists $worst $class] } {
    lappend ordered [list $class [lindex [dict get $worst $class] 0]]
  }
}
set ordered [lsort -real -index 1 $ordered]

set report [open $report_file w]
puts $report "stage $stage, corner $corner, $check, parasitics $parasitics"
puts $report "[llength $records] endpoints from the worst $path_count of each path group\n"
puts $report [format "%-17s %9s %8s %7s %8s  %-52s %s" class endpoints "slack ps" stages "buf/inv" "found by" "start point -> end point"]
foreach entry $ordered {
  set class [lindex $entry 0]
  lassign [dict get $worst $class] slack - start end stages buffers found
  set count [expr { [dict exists $counts $class] ? [dict get $counts $class] : 0 }]
  puts $report [format "%-17s %9d %8s %7d %8d  %-52s %s -> %s" $class $count [format_slack $slack] $stages $buffers $found $start $end]
}
foreach class $classes {
  if { ![dict exists $worst $class] } {
    puts $report [format "%-17s %9d %8s %7s %8s  %s" $class 0 - - - "no timed $check path found"]
  }
}

puts $report "\nworst 10 endpoints"
foreach record [lrange $records 0 9] {
  lassign $record slack class start end
  puts $report [format "%8s  %-17s %s -> %s" [format_slack $slack] $class $start $end]
}

# Other endpoints by register, bits together
set others {}
foreach record $records {
  lassign $record slack class start end
  if { $class ne "other" } {
    continue
  }
  set kind [regsub -all {\[[0-9]+\]} [regsub {\$[^/]*} $end {}] {[*]}]
  if { ![dict exists $others $kind] } {
    dict set others $kind [list 0 $slack $start]
  }
  dict set others $kind [lreplace [dict get $others $kind] 0 0 [expr { [lindex [dict get $others $kind] 0] + 1 }]]
}
puts $report "\nother: [dict size $others] endpoint kinds, [expr { [dict exists $counts other] ? [dict get $counts other] : 0 }] endpoints"
dict for { kind entry } $others {
  lassign $entry count slack start
  puts $report [format "%8s %6d  %s (from %s)" [format_slack $slack] $count $kind $start]
}

puts $report "\nclasses, first match wins (start pattern, end pattern on \"pin master\")"
dict for { class patterns } $rules {
  if { $class eq "crossings" } {
    puts $report [format "  %-17s start and end clocks differ, or set_max_delay" $class]
  } else {
    puts $report [format "  %-17s {%s}  {%s}" $class {*}$patterns]
  }
}
close $report

# Table for the run record
set table [open [file rootname $report_file].rst w]
puts $table ".. list-table:: Worst $check endpoints by class, $stage at the $corner corner\n   :header-rows: 1\n"
puts $table "   * - Class\n     - Worst slack (ps)\n     - Logic depth\n     - Start point\n     - End point"
foreach entry $ordered {
  set class [lindex $entry 0]
  lassign [dict get $worst $class] slack - start end stages buffers
  puts $table "   * - $class\n     - [format %+.1f $slack]\n     - $stages ($buffers buf/inv)\n     - ``$start``\n     - ``$end``"
}
foreach class $classes {
  if { ![dict exists $worst $class] } {
    puts $table "   * - $class\n     - none\n     -\n     -\n     -"
  }
}
close $table

# Worst path of each class in full
foreach entry $ordered {
  set class [lindex $entry 0]
  lassign [dict get $worst $class] - - start end
  set report [open $report_file a]
  puts $report "\n==== $class"
  close $report
  report_checks -path_delay $side -from [pin_or_port $start] -to [pin_or_port $end] \
    -fields {fanout} -digits 1 >> $report_file
}

# Check arcs at the worst scan endpoint's SI pin, as the case analysis on
# scan_en leaves them. report_edges marks each arc that a constant disables.
if { [dict exists $worst scan] && [regexp {^(.*)/SI$} [lindex [dict get $worst scan] 3] -> flop] } {
  sta::with_output_to_variable edges { report_edges -from [get_pins $flop/CLK] -to [get_pins $flop/SI] }
  set report [open $report_file a]
  puts $report "\n==== check arcs at $flop/SI\n$edges"
  close $report
}

if { $ordered == {} } {
  puts "classes: $stage $corner $check, no timed path"
} else {
  puts "classes: $stage $corner $check, worst [lindex $ordered 0 0] [format_slack [lindex $ordered 0 1]] ps,\
    [llength $ordered] of [llength $classes] classes timed"
}
