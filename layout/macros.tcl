# SRAM placement
# Block-sum SRAMs stand in two rows of back-to-back pairs: along the bottom
# edge over the full width and along the top edge of the left leg. Their pins
# are all on one side, so each SRAM is R0 (pins west) or MY (pins east) and
# faces the channel of its own correlator group. The replica tap chain runs
# through the groups in index order, right to left along the bottom row from
# under the notch, then left to right along the top row.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Lowest y at or above the given one that puts the macro's M4 pins on M4
# tracks; the router finds no access to pins between tracks
proc track_aligned { master y } {
  set layer [[ord::get_db_tech] findLayer M4]
  lassign [[[ord::get_db_block] findTrackGrid $layer] getGridPatternY 0] origin count step
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
        set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
        return [expr { $y + (($origin - $y - $centre) % $step) }]
      }
    }
  }
  return $y
}

# Core edges, with the left leg's right edge taken from the top row
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set leg_right $core_left
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] == $core_top } {
    set leg_right [$box xMax]
  }
}

# Macros by kind, block sums by group index
set sums {}
set delay_lines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "fakeram_256x128" } {
    if { ![regexp {g_group\\?\[([0-9]+)\\?\]} [$inst getName] -> group] } {
      utl::error FLW 903 "block-sum SRAM [$inst getName] has no group index"
    }
    dict set sums $group $inst
  } elseif { [string match fakeregfile_* $master] } {
    dict set delay_lines $master $inst
  }
}
set groups [dict size $sums]
set bottom_count [expr { min($groups, 10) }]
set top_count [expr { $groups - $bottom_count }]
puts "macros: $groups block-sum SRAMs, $bottom_count on the bottom row and $top_count on the top row"

set sram_width [[[dict get $sums 0] getMaster] getWidth]
set sram_height [[[dict get $sums 0] getMaster] getHeight]

# Bottom row, right to left
# Group 2p takes the east SRAM of pair p (MY) and group 2p+1 the west one (R0).
# The channel width per group is what the row leaves over.
set channel [expr { ($core_right - $core_left - $bottom_count * $sram_width) / $bottom_count }]
for { set group 0 } { $group < $bottom_count } { incr group } {
  set pair [expr { $group / 2 }]
  set seam [expr { $core_right - $channel - $pair * (2 * $channel + 2 * $sram_width) - $sram_width }]
  set seam [expr { $core_left + (($seam - $core_left) / $site_width) * $site_width }]
  if { $group % 2 == 0 } {
    set x $seam
    set orient MY
  } else {
    set x [expr { $seam - $sram_width }]
    set orient R0
  }
  set y [track_aligned [[dict get $sums $group] getMaster] $core_bottom]
  place_macro -macro_name [[dict get $sums $group] getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -orientation $orient -exact
}

# Top row of the left leg, left to right
# Group 10+2p takes the west SRAM of pair p (R0) and group 11+2p the east one (MY).
if { $top_count > 0 } {
  set channel [expr { ($leg_right - $core_left - $top_count * $sram_width) / $top_count }]
  set step [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
  set y [track_aligned [[dict get $sums 0] getMaster] [expr { $core_top - $sram_height - $step }]]
  for { set index 0 } { $index < $top_count } { incr index } {
    set pair [expr { $index / 2 }]
    set seam [expr { $core_left + $channel + $pair * (2 * $channel + 2 * $sram_width) + $sram_width }]
    set seam [expr { $core_left + (($seam - $core_left) / $site_width) * $site_width }]
    if { $index % 2 == 0 } {
      set x [expr { $seam - $sram_width }]
      set orient R0
    } else {
      set x $seam
      set orient MY
    }
    place_macro -macro_name [[dict get $sums [expr { $bottom_count + $index }]] getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -orientation $orient -exact
  }
}

# FFT delay lines
# Back to back in the middle of the band between the two rows: the 128-word
# line faces west towards the first butterfly and the 64-word line faces east
# towards the second, so the FFT pipeline runs west to east through the band.
set band_bottom [expr { $core_bottom + $sram_height }]
set band_top [expr { $top_count > 0 ? $core_top - $sram_height : $core_top }]
set seam [expr { ($core_left + $leg_right) / 2 }]
set seam [expr { $core_left + (($seam - $core_left) / $site_width) * $site_width }]
foreach { master orient } { fakeregfile_128x64 R0 fakeregfile_64x64 MY } {
  if { ![dict exists $delay_lines $master] } {
    utl::error FLW 904 "no $master instance"
  }
  set inst [dict get $delay_lines $master]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr { $orient == "R0" ? $seam - $width : $seam }]
  set y [track_aligned [$inst getMaster] [expr { ($band_bottom + $band_top - $height) / 2 }]]
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orient -exact
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

# Group to SRAM nets
# Each group's write data, read data and address nets pull four times as hard
# as a plain net, which keeps the group in the channel on its SRAM's pin side
# rather than drifting towards the broadcast leaf it shares with its neighbour.
dict for { group sram } $sums {
  foreach iterm [$sram getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      [$iterm getNet] setWeight 4
    }
  }
}
