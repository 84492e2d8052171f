# Front-end fence under the notch
# The sample input, code generator, sequencer and core reset synchronizer sit
# under the notch's lower edge, at the stream pins and beside group 0, where
# the tap chain starts. Without a fence the FFT, which is larger, takes that
# place and pushes the front end 150 um away, so the stall copies and the tap
# chain miss the clock. The broadcast leaves and their gates stay outside:
# they belong beside their groups.
#
# Releases 1.0 and 1.1 were laid out with a leaf pattern that missed the
# escaped brackets of database names, so their leaves sit in the fence. Their
# layout keeps that unless FENCE_FREE_LEAVES is set to 1.
set free_leaves [expr { [info exists ::env(FENCE_FREE_LEAVES)] && $::env(FENCE_FREE_LEAVES) }]
set leaf_pattern [expr { $free_leaves ? {\.g_region\\?\[[0-9]+\\?\]\.(leaf_|u_leaf_gate)} : {\.g_region\[[0-9]+\]\.(leaf_|u_leaf_gate)} }]
set block [ord::get_db_block]
set core [$block getCoreArea]
set members {}
set member_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^(u_sample_in|u_code_gen|u_seq|u_core_reset_sync)\.} $name] } {
    continue
  }
  if { [regexp $leaf_pattern $name] } {
    continue
  }
  lappend members $inst
  set master [$inst getMaster]
  set member_area [expr { $member_area + double([$master getWidth]) * [$master getHeight] }]
}
if { [llength $members] == 0 } {
  utl::error FLW 905 "no front-end cells found for the fence"
}

# Notch corner of the core, from the rows: rows above it stop at its left edge
set notch_x [$core xMin]
set notch_y [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] < [$core xMax] } {
    set notch_x [expr { max($notch_x, [$box xMax]) }]
  } else {
    set notch_y [expr { max($notch_y, [$box yMax]) }]
  }
}

# The fence spans the height between the bottom SRAM row and the notch, and
# as much width as the members need at 55 % density, centred on the pins.
set sram_top [$core yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] && [$box xMax] > $notch_x && [$box yMin] < $notch_y } {
    set sram_top [expr { max($sram_top, [$box yMax]) }]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bottom [expr { $sram_top + 4 * $row_height }]
set top $notch_y
set width [expr { int($member_area / 0.55 / ($top - $bottom)) }]
set centre [expr { ($notch_x + [$core xMax]) / 2 }]
set left [expr { max($notch_x, $centre - $width / 2) }]
set left [expr { [$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width }]
set right [expr { min([$core xMax], $left + $width) }]

set region [odb::dbRegion_create $block front_end]
odb::dbBox_create $region $left $bottom $right $top
foreach inst $members {
  $region addInst $inst
}
set dbu [$block getDbUnitsPerMicron]
puts [format "regions: front end of %d cells (%.0f um2) fenced in %.1f x %.1f um" [llength $members] \
  [expr { $member_area / $dbu / $dbu }] [ord::dbu_to_microns [expr { $right - $left }]] [ord::dbu_to_microns [expr { $top - $bottom }]]]
