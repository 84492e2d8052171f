# Pin placement
# Sample stream on the notch's lower edge, register port on the left edge,
# scan and test pins on the bottom edge between the SRAMs. Signal pins use M5
# on horizontal edges and M4 on vertical ones.
set block [ord::get_db_block]
set die [$block getDieArea]
set m5 [[ord::get_db_tech] findLayer M5]
set pin_length 0.192

# Nearest M5 track
proc m5_track { x } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count pitch
  return [expr { $origin + round(double($x - $origin) / $pitch) * $pitch }]
}

# Notch corner
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] } {
    set notch_x $x
    set notch_y $y
  }
}

# Sample stream
# The capture memory presents its pins in this order, west to east, with the
# clock and the core reset beside them. The core reset comes in here so that
# its synchronizer, which also masks s_axis_tready, sits at the stream pins.
# The 20 pins are 40 tracks (1.92 um) apart in the middle of the edge, over
# the sample input's port registers.
set sample_pins [list clk rst_n s_axis_tvalid s_axis_tready]
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend sample_pins "s_axis_tdata\[$bit\]"
}

# The router takes the notch for a wide obstruction, so the pins stop two
# tracks (0.096 um) short of its edge, beyond the wide-metal spacing.
set pitch [expr { 40 * [$m5 getPitch] }]
set x [expr { ($notch_x + [$die xMax]) / 2 - (([llength $sample_pins] - 1) * $pitch) / 2 }]
set y [expr { $notch_y - 2 * [$m5 getPitch] - [ord::microns_to_dbu $pin_length] / 2 }]
foreach pin $sample_pins {
  place_pin -pin_name $pin -layer M5 -pin_size [list 0.024 $pin_length] \
    -location [list [ord::dbu_to_microns [m5_track $x]] [ord::dbu_to_microns $y]]
  set x [expr { $x + $pitch }]
}

# Bottom edge between the SRAMs
# The gaps are the correlator channels of the bottom row. Scan chain k takes
# the k-th eighth of the scan flops counted from the left, so its two pins go
# to the gap nearest the middle of the k-th eighth of the die. Scan enable and
# test mode go to the middle.
set gaps {}
set left [expr { [$die xMin] + [ord::microns_to_dbu 4] }]
set macros {}
set bottom_row [expr { [[$block getCoreArea] yMin] + [ord::microns_to_dbu 1] }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < $bottom_row } {
    lappend macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
foreach macro [lsort -integer -index 0 $macros] {
  lassign $macro macro_left macro_right
  set right [expr { $macro_left - [ord::microns_to_dbu 4] }]
  if { $right > $left } {
    lappend gaps [list $left $right]
  }
  set left [expr { max($left, $macro_right + [ord::microns_to_dbu 4]) }]
}
set right [expr { [$die xMax] - [ord::microns_to_dbu 4] }]
if { $right > $left } {
  lappend gaps [list $left $right]
}

# Nearest free place in a gap, at least a pin spacing from pins placed before
proc free_x { gaps taken spacing x } {
  set best {}
  foreach gap $gaps {
    lassign $gap left right
    for { set candidate $left } { $candidate <= $right } { incr candidate $spacing } {
      set clear 1
      foreach other $taken {
        if { abs($candidate - $other) < $spacing } {
          set clear 0
        }
      }
      if { $clear && ($best == {} || abs($candidate - $x) < abs($best - $x)) } {
        set best $candidate
      }
    }
  }
  return $best
}

set y [expr { [$die yMin] + [ord::microns_to_dbu $pin_length] / 2 }]
set spacing [expr { 20 * [$m5 getPitch] }]
set die_width [expr { [$die xMax] - [$die xMin] }]
set taken {}
set bottom_pins {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  lappend bottom_pins "scan_in\[$chain\]" [expr { [$die xMin] + ($chain * 2 + 1) * $die_width / 16 }]
  lappend bottom_pins "scan_out\[$chain\]" [expr { [$die xMin] + ($chain * 2 + 1) * $die_width / 16 }]
}
lappend bottom_pins scan_en [expr { [$die xMin] + $die_width / 2 }]
lappend bottom_pins test_mode [expr { [$die xMin] + $die_width / 2 }]
foreach { pin target } $bottom_pins {
  set x [m5_track [free_x $gaps $taken $spacing $target]]
  lappend taken $x
  place_pin -pin_name $pin -layer M5 -pin_size [list 0.024 $pin_length] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Register port on the left edge
# It faces the control processor across the die. The pins take the height of
# the band between the two SRAM rows, where the register unit sits. The pin
# placer orders them by wire length once the cells have a first placement.
set band_bottom [[$block getCoreArea] yMin]
set band_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getName] != "fakeram_256x128" || [$box xMin] > $notch_x } {
    continue
  }
  if { [$box yMin] < $bottom_row } {
    set band_bottom [expr { max($band_bottom, [$box yMax]) }]
  } else {
    set band_top [expr { min($band_top, [$box yMin]) }]
  }
}
set register_pins [list reg_clk reg_rst_n reg_req reg_we reg_ack reg_irq]
foreach bus { reg_addr reg_wdata reg_rdata } {
  foreach bterm [$block getBTerms] {
    if { [string match "$bus\\\[*" [$bterm getName]] } {
      lappend register_pins [$bterm getName]
    }
  }
}
set_io_pin_constraint -pin_names $register_pins \
  -region "left:[ord::dbu_to_microns $band_bottom]-[ord::dbu_to_microns $band_top]"

# Port nets
# The port budgets leave little of the cycle inside the block (the sample
# stream has 410 of 680 ps), so the net from each signal pin to its one or two
# cells pulls four times as hard as a plain net, which keeps the port
# registers at their pins. Clocks and scan enable fan out too widely to be
# pulled.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net != "NULL" && [$bterm getSigType] == "SIGNAL" && [llength [$net getITerms]] <= 2 } {
    $net setWeight 4
  }
}
