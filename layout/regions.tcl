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

# Leaf cells for the leaf fences
# A leaf's flops drive the groups through a few cells of the sample input
# (the inverters of flops that keep only QN), and those go with the leaf,
# since in the front-end fence they would send the broadcast across the die
# and back.
set leaf_fences [expr { [info exists ::env(LEAF_FENCES)] && $::env(LEAF_FENCES) }]
set leaves {}
set leaf_of {}
if { $leaf_fences } {
  foreach inst [$block getInsts] {
    if { [regexp {^u_sample_in\.g_region\\?\[([0-9]+)\\?\]\.(leaf_|u_leaf_gate)} [$inst getName] -> leaf] } {
      dict lappend leaves $leaf $inst
      dict set leaf_of [$inst getName] $leaf
    }
  }
  set grown 1
  while { $grown } {
    set grown 0
    foreach inst [$block getInsts] {
      if { [dict exists $leaf_of [$inst getName]] || ![string match u_sample_in.* [$inst getName]]
           || [[$inst getMaster] isSequential] } {
        continue
      }
      set drivers {}
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          if { [$source isOutputSignal] } {
            set name [[$source getInst] getName]
            lappend drivers [expr { [dict exists $leaf_of $name] ? [dict get $leaf_of $name] : "other" }]
          }
        }
      }
      set drivers [lsort -unique $drivers]
      if { [llength $drivers] == 1 && $drivers ne "other" } {
        dict lappend leaves $drivers $inst
        dict set leaf_of [$inst getName] $drivers
        set grown 1
      }
    }
  }
}

set members {}
set member_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^(u_sample_in|u_code_gen|u_seq|u_core_reset_sync)\.} $name] } {
    continue
  }
  if { [regexp $leaf_pattern $name] || [dict exists $leaf_of $name] } {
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

# Broadcast leaves beside their groups
# With LEAF_FENCES set, each region's leaf and its clock gate get a fence of
# their own at the band edge in the middle of their pair of groups' SRAMs,
# as the specification's pipeline table places them, so the broadcast
# crosses the die from the root to the leaf (edge 3) and reaches the two
# groups' channels, about 25 um away, at edge 4. The pair is found from the
# SRAMs' names and places, so the fence follows the macro placement.
if { $leaf_fences } {
  set srams {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "fakeram_256x128"
         && [regexp {g_group\\?\[([0-9]+)\\?\]} [$inst getName] -> group] } {
      dict set srams $group [$inst getBBox]
    }
  }
  if { [dict size $leaves] == 0 || [dict size $leaves] * 2 != [dict size $srams] } {
    utl::error FLW 923 "leaf fences: [dict size $leaves] leaves for [dict size $srams] block-sum SRAMs"
  }
  set halo [ord::microns_to_dbu 2]
  dict for { leaf insts } $leaves {
    set first [dict get $srams [expr { 2 * $leaf }]]
    set second [dict get $srams [expr { 2 * $leaf + 1 }]]
    set area 0
    foreach inst $insts {
      set master [$inst getMaster]
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
    # Twelve rows high, as wide as the cells need at 40 % density
    set height [expr { 12 * $row_height }]
    set width [expr { int($area / 0.40 / $height / $site_width + 1) * $site_width }]
    set middle [expr { ([$first xMin] + [$first xMax] + [$second xMin] + [$second xMax]) / 4 }]
    set left [expr { [$core xMin] + (($middle - $width / 2 - [$core xMin]) / $site_width) * $site_width }]
    if { [$first yMin] - [$core yMin] < [$core yMax] - [$first yMax] } {
      # Bottom row: the fence stands on the SRAMs' upper edge, a row above the halo
      set low [expr { max([$first yMax], [$second yMax]) + $halo + $row_height }]
      set low [expr { [$core yMin] + (($low - [$core yMin] + $row_height - 1) / $row_height) * $row_height }]
    } else {
      set high [expr { min([$first yMin], [$second yMin]) - $halo - $row_height }]
      set low [expr { [$core yMin] + (($high - $height - [$core yMin]) / $row_height) * $row_height }]
    }
    set region [odb::dbRegion_create $block leaf_$leaf]
    odb::dbBox_create $region $left $low [expr { $left + $width }] [expr { $low + $height }]
    foreach inst $insts {
      $region addInst $inst
    }
    puts [format "regions: leaf %d of %d cells fenced at (%.1f, %.1f) um, %.1f x %.1f um, between groups %d and %d" \
      $leaf [llength $insts] [ord::dbu_to_microns $left] [ord::dbu_to_microns $low] \
      [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [expr { 2 * $leaf }] [expr { 2 * $leaf + 1 }]]
  }
}
