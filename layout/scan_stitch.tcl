# Scan chains
# Eight chains of equal length (within one flop) are stitched by location
# after the first global placement. Chain k takes the k-th eighth of the scan
# flops counted from the left, so it starts and ends at its pins on the bottom
# edge. Inside a chain the flops of each clock run up the western half of the
# slice and back down the eastern half in bands, so the chain's wires stay
# short.
set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set band [ord::microns_to_dbu 4]

# Clock of a net, as the name of the port it comes from through buffers,
# inverters and clock gates
proc clock_port { net } {
  global clock_ports
  if { [info exists clock_ports($net)] } {
    return $clock_ports($net)
  }
  set clock_ports($net) unknown
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set clock_ports($net) [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    foreach pin { CLK A } {
      set input [$inst findITerm $pin]
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        set clock_ports($net) [clock_port [$input getNet]]
        break
      }
    }
  }
  return $clock_ports($net)
}

# Scan flops with their clock, place, and whether they are the first stage of
# a synchronizer (a flop whose data comes straight from another clock's flop)
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SI] == "NULL" } {
    continue
  }
  set box [$inst getBBox]
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  dict set flops $inst [list [$box xMin] [$box yMin] $clock]
}
set first_stages {}
dict for { inst info } $flops {
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && [dict exists $flops $driver]
      && [lindex [dict get $flops $driver] 2] != [lindex $info 2] } {
      dict set first_stages $inst 1
    }
  }
}

# Order of one chain's flops of one clock: up the western half and down the
# eastern half, in horizontal bands that alternate direction
proc band_order { flops members band upward } {
  set keyed {}
  foreach inst $members {
    lassign [dict get $flops $inst] x y
    set row [expr { $y / $band }]
    if { !$upward } {
      set row [expr { -$row }]
    }
    set along [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $inst $row $along]
  }
  set ordered {}
  foreach entry [lsort -integer -index 2 $keyed] {
    lappend ordered $entry
  }
  set result {}
  foreach entry [lsort -integer -index 1 $ordered] {
    lappend result [lindex $entry 0]
  }
  return $result
}

# Centre of a pin, and the flop nearest to a point, leaving out some
proc pin_centre { name } {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc nearest_flop { flops members skip point } {
  lassign $point px py
  set best {}
  foreach inst $members {
    if { [dict exists $skip $inst] } {
      continue
    }
    lassign [dict get $flops $inst] x y
    set distance [expr { abs($x - $px) + abs($y - $py) }]
    if { $best == {} || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set by_x {}
dict for { inst info } $flops {
  lappend by_x [list $inst [lindex $info 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set total [llength $by_x]

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set latches 0
set lengths {}
set tied_nets {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set from [expr { $chain * $total / $chains }]
  set to [expr { ($chain + 1) * $total / $chains - 1 }]
  set slice {}
  foreach entry [lrange $by_x $from $to] {
    lappend slice [lindex $entry 0]
  }

  # Flops of each clock together, so the chain changes clock at most once per
  # clock. The clock with fewer flops in the slice goes first, so that every
  # chain ends on a core-clock flop, whose scan_out is timed against clk.
  set clocks {}
  foreach inst $slice {
    dict lappend clocks [lindex [dict get $flops $inst] 2] $inst
  }
  set sizes {}
  dict for { clock members } $clocks {
    lappend sizes [list $clock [llength $members]]
  }
  set clock_order [lmap entry [lsort -integer -increasing -index 1 $sizes] { lindex $entry 0 }]
  set segments {}
  foreach clock $clock_order {
    set members [dict get $clocks $clock]
    set middle [lindex [lsort -integer [lmap inst $members { lindex [dict get $flops $inst] 0 }]] \
      [expr { [llength $members] / 2 }]]
    set west {}
    set east {}
    foreach inst $members {
      if { [lindex [dict get $flops $inst] 0] < $middle } {
        lappend west $inst
      } else {
        lappend east $inst
      }
    }
    lappend segments [concat [band_order $flops $west $band 1] [band_order $flops $east $band 0]]
  }

  # The port paths are timed at a quarter of the clock period, so the chain
  # starts at the flop nearest scan_in[k] and ends at the one nearest
  # scan_out[k]. A chain must not end on the first stage of a synchronizer.
  # It ends on a flop with a synchronous reset where the band has one, so
  # that scan_out is known after reset in functional use.
  #
  # With SCAN_CORE_CLOCK_ENDS set, a chain whose first segment is on reg_clk
  # starts instead at the core-clock flop nearest scan_in[k], ahead of that
  # segment. The scan inputs are timed against clk, and a reg_clk flop at
  # the head needed more hold delay than their setup bound leaves.
  set segment [lindex $segments 0]
  set core_head [expr { [info exists ::env(SCAN_CORE_CLOCK_ENDS)] && $::env(SCAN_CORE_CLOCK_ENDS)
                        && [llength $segments] > 1 && [lindex $clock_order 0] ne "clk" }]
  if { $core_head } {
    set core_segment [lindex $segments end]
    set first [nearest_flop $flops $core_segment {} [pin_centre "scan_in\[$chain\]"]]
    set segments [lreplace $segments end end [lsearch -all -inline -not -exact $core_segment $first]]
    set segments [linsert $segments 0 [list $first]]
  } else {
    set first [nearest_flop $flops $segment {} [pin_centre "scan_in\[$chain\]"]]
    set segments [lreplace $segments 0 0 [concat [list $first] [lsearch -all -inline -not -exact $segment $first]]]
  }
  set segment [lindex $segments end]
  set skip $first_stages
  dict set skip $first 1
  set reset_skip $skip
  foreach inst $segment {
    if { ![regexp {\$_SDFFC?E?_} [$inst getName]] } {
      dict set reset_skip $inst 1
    }
  }
  set last [nearest_flop $flops $segment $reset_skip [pin_centre "scan_out\[$chain\]"]]
  if { $last == {} } {
    set last [nearest_flop $flops $segment $skip [pin_centre "scan_out\[$chain\]"]]
  }
  set segments [lreplace $segments end end [concat [lsearch -all -inline -not -exact $segment $last] [list $last]]]
  set order [concat {*}$segments]

  # Stitch: scan_in[k], SI to the previous flop's output, scan_out[k]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { [$port getNet] == "NULL" } {
    $port connect [odb::dbNet_create $block [$port getName]]
  }
  set previous [$port getNet]
  set previous_clock {}
  set previous_clock_net {}
  foreach inst $order {
    set clock [lindex [dict get $flops $inst] 2]
    if { $previous_clock != {} && $clock != $previous_clock } {
      # Lockup latch, open while the launching clock is low, so that the
      # other clock captures the shifted bit one edge later whatever the skew
      set name "scan_lockup_${chain}_$latches"
      set latch [odb::dbInst_create $block $latch_master $name]
      $latch setLocation {*}[lrange [dict get $flops $inst] 0 1]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock_net
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      incr latches
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
    }
    $inst setDoNotTouch $keep
    set previous [$output getNet]
    set previous_clock $clock
    set previous_clock_net [[$inst findITerm CLK] getNet]
  }

  # scan_out[k] is tied low in the netlist, and the tie may be shared with the
  # other scan outputs, so the port moves to a net of its own, driven by a
  # buffer from the chain's last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  lappend tied_nets [$port getNet]
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[lrange [dict get $flops [lindex $order end]] 0 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lappend lengths [llength $order]
}

# Tie cells and buffers left without loads
proc remove_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] != "NULL" && [$pin getNet] != $net } {
        return
      }
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
        lappend inputs [$pin getNet]
      }
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}
foreach net [lsort -unique $tied_nets] {
  remove_unloaded $net
}

# A tie that still has other loads keeps its net, which synthesis named
# after the scan output. The net is renamed, or the written netlist would
# drive the port from the tie and from the chain at once.
set ties 0
foreach net [$block getNets] {
  if { [regexp {^scan_out\[[0-9]+\]$} [$net getName]] && [llength [$net getBTerms]] == 0 } {
    $net rename "scan_tie_$ties"
    incr ties
  }
}

# The latches and port buffers are new since the grid was built
global_connect

puts "scan: $total flops in $chains chains of [join $lengths { }] flops, $latches lockup latches"
