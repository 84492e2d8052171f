# Floorplan and scan targets of the placed design and of the flow's settings

set odb_file [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb" }]
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Targets
set box_aspect 1.5
set notch_width_share 0.40
set notch_height_share 0.45
set shape_tolerance 0.005
set utilization_pct 62.0
set utilization_tolerance_pct 3.0
# One block-sum SRAM for every eight correlators, at the part's size or else
# at the RTL's default
if { [info exists ::env(NUM_CORRELATORS)] && $::env(NUM_CORRELATORS) ne "" } {
  set correlators $::env(NUM_CORRELATORS)
} else {
  set rtl [open [file join [file dirname [info script]] .. rtl acq_engine.sv]]
  if { ![regexp {NUM_CORRELATORS\s*=\s*([0-9]+)} [read $rtl] -> correlators] } {
    error "no NUM_CORRELATORS default in rtl/acq_engine.sv"
  }
  close $rtl
}
set block_sum_srams [expr { $correlators / 8 }]
set scan_chains 8
set top_signal_layer M7
set supply_layers {M8 M9}

# Results
# Each item passes, fails, or stands in signoff/pending under its own key
# (floorplan-ITEM) while it is still open.
set results {}
proc report_item { item ok detail } {
  global results
  lappend results [list $item $ok $detail]
}

proc um { dbu } {
  return [format %.3f [expr { $dbu / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]]
}

proc overlaps { box llx lly urx ury } {
  return [expr { [$box xMax] > $llx && [$box xMin] < $urx && [$box yMax] > $lly && [$box yMin] < $ury }]
}

# Outline
set points [[$block getDieAreaPolygon] getPoints]
set notch_x {}
foreach point $points {
  lassign $point x y
  if { $x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] } {
    set notch_x $x
    set notch_y $y
  }
}
set die_width [expr { double([$die xMax] - [$die xMin]) }]
set die_height [expr { double([$die yMax] - [$die yMin]) }]
set upper_right [expr { $notch_x != {} && [lsearch $points [list [$die xMax] $notch_y]] >= 0
  && [lsearch $points [list $notch_x [$die yMax]]] >= 0 }]
if { [llength $points] != 6 || !$upper_right } {
  report_item outline 0 "the die is not an L with its notch at the upper right ([llength $points] corners)"
  set notch_x [$die xMax]
  set notch_y [$die yMax]
} else {
  set aspect [expr { $die_width / $die_height }]
  set width_share [expr { ([$die xMax] - $notch_x) / $die_width }]
  set height_share [expr { ([$die yMax] - $notch_y) / $die_height }]
  set ok [expr { abs($aspect - $box_aspect) <= $box_aspect * $shape_tolerance
    && abs($width_share - $notch_width_share) <= $shape_tolerance
    && abs($height_share - $notch_height_share) <= $shape_tolerance }]
  report_item outline $ok [format "box %s x %s um (%.3f:1), notch %.3f of the width and %.3f of the height" \
    [um $die_width] [um $die_height] $aspect $width_share $height_share]
}

# Utilization of the L-shaped core
# The database keeps only the core's bounding box, so the notch's corner in
# the core is taken from the rows: the lower leg's rows reach the core's right
# edge, and the rows above the notch end at its left edge.
set core_notch_x [$core xMin]
set core_notch_y [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $notch_y } {
    set core_notch_x [expr { max($core_notch_x, [$box xMax]) }]
  }
  if { [$box xMax] > $notch_x } {
    set core_notch_y [expr { max($core_notch_y, [$box yMax]) }]
  }
}
set core_area [expr { double([$core dx]) * [$core dy]
  - double([$core xMax] - $core_notch_x) * ([$core yMax] - $core_notch_y) }]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  set used_area [expr { $used_area + double([$master getWidth]) * [$master getHeight] }]
}
set utilization [expr { 100.0 * $used_area / $core_area }]
report_item utilization [expr { abs($utilization - $utilization_pct) <= $utilization_tolerance_pct }] \
  [format "%.1f %% of the L-shaped core (%.0f of %.0f um2), target %.0f +- %.0f %%" $utilization \
    [expr { $used_area / 1e6 }] [expr { $core_area / 1e6 }] $utilization_pct $utilization_tolerance_pct]

# Notch keep-out
set intruders {}
foreach inst [$block getInsts] {
  if { [overlaps [$inst getBBox] $notch_x $notch_y [$die xMax] [$die yMax]] } {
    lappend intruders [$inst getName]
  }
}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [overlaps $box $notch_x $notch_y [$die xMax] [$die yMax]] } {
        lappend intruders "[$net getName] grid"
      }
    }
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set box [$wire getBBox]
  if { $box == "NULL" || ![overlaps $box $notch_x $notch_y [$die xMax] [$die yMax]] } {
    continue
  }
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [overlaps $shape $notch_x $notch_y [$die xMax] [$die yMax]] } {
      lappend intruders "[$net getName] wire"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if { [overlaps $shape $notch_x $notch_y [$die xMax] [$die yMax]] } {
        lappend intruders "[$bterm getName] pin"
      }
    }
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] != "ROUTING" } {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] == $layer && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y
      && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax] } {
      set covered 1
    }
  }
  if { !$covered } {
    lappend open_layers [$layer getName]
  }
}
set detail "[llength $intruders] objects in the notch[expr { $intruders == {} ? {} : [list : {*}[lrange $intruders 0 4]] }]"
if { $open_layers != {} } {
  append detail ", no obstruction on [join $open_layers { }]"
}
report_item keepout [expr { $intruders == {} && $open_layers == {} }] $detail

# Pin sides
proc pin_box { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      return $shape
    }
  }
  return {}
}

set misplaced {}
set edge_clearance [ord::microns_to_dbu 0.2]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set sample_order [list clk rst_n s_axis_tvalid s_axis_tready]
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend sample_order "s_axis_tdata\[$bit\]"
}
set last_x {}
foreach name $sample_order {
  set bterm [$block findBTerm $name]
  set shape [expr { $bterm == "NULL" ? {} : [pin_box $bterm] }]
  if { $shape == {} || [$shape yMax] > $notch_y || [$shape yMax] < $notch_y - $edge_clearance
    || [$shape xMin] < $notch_x || [$shape xMax] > [$die xMax] } {
    lappend misplaced "$name off the notch edge"
  } elseif { $last_x != {} && [$shape xMin] <= $last_x } {
    lappend misplaced "$name out of order"
  }
  if { $shape != {} } {
    set last_x [$shape xMin]
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set shape [pin_box $bterm]
  if { $shape == {} } {
    lappend misplaced "$name not placed"
    continue
  }
  if { [[$shape getTechLayer] getRoutingLevel] > $top_level } {
    lappend misplaced "$name on [[$shape getTechLayer] getName]"
  }
  if { [regexp {^reg_.*$} $name] && [$shape xMin] != [$die xMin] } {
    lappend misplaced "$name off the left edge"
  }
  if { [regexp {^(scan_.*|test_mode)$} $name] && [$shape yMin] != [$die yMin] } {
    lappend misplaced "$name off the bottom edge"
  }
}
report_item pins [expr { $misplaced == {} }] \
  "[llength $misplaced] pins misplaced[expr { $misplaced == {} ? {} : [list : {*}[lrange $misplaced 0 4]] }]"

# SRAM orientation and rows
# Pins face the group's own channel: the centre of the group's cells lies on
# the SRAM's pin side, west for R0 and east for MY. The tap chain needs group
# indices falling from right to left along the bottom row and rising from
# left to right along the top row, after the last bottom one.
set faults {}
set sums {}
set delay_lines 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [$inst getOrient] != "R0" && [$inst getOrient] != "MY" } {
    lappend faults "[$inst getName] is [$inst getOrient]"
  }
  if { $master == "fakeram_256x128" && [regexp {g_group\\?\[([0-9]+)\\?\]} [$inst getName] -> group] } {
    dict set sums $group $inst
  } elseif { [string match fakeregfile_* $master] } {
    incr delay_lines
  } else {
    lappend faults "[$inst getName] is an unexpected macro"
  }
}
if { [dict size $sums] != $block_sum_srams || $delay_lines != 2 } {
  lappend faults "[dict size $sums] block-sum and $delay_lines delay-line SRAMs"
}
set cell_x {}
set cell_count {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![regexp {^g_group\\?\[([0-9]+)\\?\]} [$inst getName] -> group] } {
    continue
  }
  set x [[$inst getBBox] xMin]
  dict incr cell_count $group
  dict set cell_x $group [expr { [expr { [dict exists $cell_x $group] ? [dict get $cell_x $group] : 0 }] + $x }]
}
set bottom {}
set top {}
dict for { group inst } $sums {
  set box [$inst getBBox]
  set middle [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [dict exists $cell_count $group] } {
    set centre [expr { [dict get $cell_x $group] / [dict get $cell_count $group] }]
    if { ([$inst getOrient] == "R0" && $centre > $middle) || ([$inst getOrient] == "MY" && $centre < $middle) } {
      lappend faults "group $group lies behind its SRAM"
    }
  } else {
    lappend faults "group $group has no cells"
  }
  if { [$box yMin] < [$core yMin] + [ord::microns_to_dbu 1] } {
    lappend bottom [list $group $middle]
  } else {
    lappend top [list $group $middle]
  }
}
set order {}
foreach entry [lsort -integer -decreasing -index 1 $bottom] {
  lappend order [lindex $entry 0]
}
foreach entry [lsort -integer -index 1 $top] {
  lappend order [lindex $entry 0]
}
for { set index 0 } { $index < [llength $order] } { incr index } {
  if { [lindex $order $index] != $index } {
    lappend faults "tap chain order [join $order { }]"
    break
  }
}
report_item macros [expr { $faults == {} }] \
  "[dict size $sums] block sums ([llength $bottom] bottom, [llength $top] top), $delay_lines delay lines[expr { $faults == {} ? {} : [list : {*}[lrange $faults 0 4]] }]"

# Scan chains
# Each chain runs from scan_in[k] to scan_out[k] over the SI pins of scan
# flops, through buffers, inverters and lockup latches. Every scan flop but
# the spares is in exactly one chain, and the chains' lengths differ by one
# flop at most.
proc signal_inputs { master } {
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" } {
      incr count
    }
  }
  return $count
}

proc scan_successors { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$iterm getMTerm] == [$master findMTerm SI] } {
      lappend found [list flop $inst]
    } elseif { [$master findMTerm SI] == "NULL" && [signal_inputs $master] == 1 } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[scan_successors [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match spare_* [$inst getName]] } {
    continue
  } elseif { [$master findMTerm SI] != "NULL" } {
    dict set scan_flops [$inst getName] 0
  } elseif { [regexp {^DFF[HL]} [$master getName]]
    && [$master findMTerm RESETN] == "NULL" && [$master findMTerm SETN] == "NULL" } {
    lappend plain_flops [$inst getName]
  }
}
set lengths {}
set faults {}
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    lappend faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end {}
  while { 1 } {
    set next [scan_successors $net]
    if { [llength $next] != 1 } {
      lappend faults "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if { $kind == "port" } {
      set end $object
      break
    }
    set name [$object getName]
    if { ![dict exists $scan_flops $name] || [dict get $scan_flops $name] } {
      lappend faults "chain $chain meets $name twice"
      break
    }
    dict set scan_flops $name 1
    incr length
    set net {}
    foreach iterm [$object getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
      }
    }
    if { $net == {} } {
      lappend faults "chain $chain ends at $name"
      break
    }
  }
  if { $end != {} && $end != "scan_out\[$chain\]" } {
    lappend faults "chain $chain ends at $end"
  }
  lappend lengths $length
}
set left_out 0
dict for { name visited } $scan_flops {
  if { !$visited } {
    incr left_out
  }
}
if { $left_out > 0 } {
  lappend faults "$left_out scan flops in no chain"
}
if { $plain_flops != {} } {
  lappend faults "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
}
if { $lengths != {} && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 } {
  lappend faults "unbalanced"
}
report_item chains [expr { $faults == {} }] \
  "lengths [join $lengths { }][expr { $faults == {} ? {} : [list : {*}[lrange $faults 0 4]] }]"

# Routing layers
# Signals stay at or below M7 in the flow's settings, and only the supply
# nets use M8 and M9.
set faults {}
foreach setting { MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V } {
  if { ![info exists ::env($setting)] } {
    lappend faults "$setting unset"
    continue
  }
  foreach name $::env($setting) {
    set layer [$tech findLayer $name]
    if { $layer == "NULL" || [$layer getRoutingLevel] > $top_level } {
      lappend faults "$setting is $name"
    }
  }
}
set supply_seen {}
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" }]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        continue
      }
      set name [[$shape getTechLayer] getName]
      if { [lsearch $supply_layers $name] >= 0 } {
        if { !$supply } {
          lappend faults "[$net getName] on $name"
        } elseif { [lsearch $supply_seen $name] < 0 } {
          lappend supply_seen $name
        }
      }
    }
  }
}
foreach name $supply_layers {
  if { [lsearch $supply_seen $name] < 0 } {
    lappend faults "no supply mesh on $name"
  }
}
report_item layers [expr { $faults == {} }] \
  "signals up to $::env(MAX_ROUTING_LAYER), supply mesh on [join [lsort $supply_seen] { }][expr { $faults == {} ? {} : [list : {*}[lrange $faults 0 4]] }]"

# Verdict
set pending {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if { [file exists $pending_file] } {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^(floorplan-[a-z]+)\s} "$line " -> key] } {
      lappend pending $key
    }
  }
  close $handle
}
set passed 0
set failed 0
set skipped 0
foreach result $results {
  lassign $result item ok detail
  set key "floorplan-$item"
  if { $ok && [lsearch $pending $key] >= 0 } {
    puts "FAIL    $key: passes but is listed in signoff/pending ($detail)"
    incr failed
  } elseif { $ok } {
    puts "PASS    $key: $detail"
    incr passed
  } elseif { [lsearch $pending $key] >= 0 } {
    puts "PENDING $key: $detail"
    incr skipped
  } else {
    puts "FAIL    $key: $detail"
    incr failed
  }
}
puts "floorplan: $passed passed, $failed failed, $skipped skipped"
exit [expr { $failed > 0 }]
