# Spare cells
# A cluster of spare gates stands in each correlator group, in the front end,
# at the register port and along the post-processing band, one for about
# every 4,000 cells of its unit, at the median place of that unit's cells.
# Inputs are tied low through a tie cell of the cluster's own. The gates are
# dont_touch, so repair neither sizes nor removes them. The flop stays free,
# because the tree builder stops on a dont_touch register, and it hangs on
# a clock so that the tree reaches it: the core clock, or SPARE_PORT_CLOCK
# for the register port's cluster (below). No net is named like an
# instance, since parasitics readers then take a wire node for a pin.
set block [ord::get_db_block]
set db [ord::get_db]
set cells_per_cluster 4000

set mix {
  nand2 NAND2x1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  inv   INVx2_ASAP7_75t_R
  mux   AO22x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Places by unit (instance names carry escaped brackets)
set units {
  front_end     {^(u_sample_in|u_code_gen|u_seq)\.}
  register_port {^u_regs\.}
  rotation      {^u_rotate\.}
  fft           {^u_fft\.}
  peak          {^u_peak\.}
}
set groups 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    incr groups
  }
}
for { set group 0 } { $group < $groups } { incr group } {
  lappend units group$group [format {^g_group\\\[%d\\\]\.} $group]
}

set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach { unit pattern } $units {
    if { [regexp $pattern $name] } {
      set box [$inst getBBox]
      dict lappend members $unit [list [$box xMin] [$box yMin]]
      break
    }
  }
}

# Median place of each of a unit's slices, the slices cut along its longer
# side so each holds the same number of cells
proc cluster_places { places clusters } {
  set xs [lsort -integer [lmap place $places { lindex $place 0 }]]
  set ys [lsort -integer [lmap place $places { lindex $place 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $places]
  set count [llength $sorted]
  set result {}
  for { set slice 0 } { $slice < $clusters } { incr slice } {
    set part [lrange $sorted [expr { $slice * $count / $clusters }] [expr { ($slice + 1) * $count / $clusters - 1 }]]
    set part_xs [lsort -integer [lmap place $part { lindex $place 0 }]]
    set part_ys [lsort -integer [lmap place $part { lindex $place 1 }]]
    set middle [expr { [llength $part] / 2 }]
    lappend result [list [lindex $part_xs $middle] [lindex $part_ys $middle]]
  }
  return $result
}

set clock_net [[$block findBTerm clk] getNet]

# The register port's spare flop
# Release 1.0 has it on clk like every other spare flop, so a register-port
# change that needs a register finds none on reg_clk there. A new full layout
# sets SPARE_PORT_CLOCK to reg_clk; the default keeps release 1.0's database
# as it was built.
set port_clock [expr { [info exists ::env(SPARE_PORT_CLOCK)] ? $::env(SPARE_PORT_CLOCK) : "clk" }]
set port_clock_net [[$block findBTerm $port_clock] getNet]
set front_end [$block findRegion front_end]
set total_cells 0
set total_clusters 0
foreach { unit pattern } $units {
  if { ![dict exists $members $unit] } {
    utl::error FLW 910 "spares: no cells of $unit found"
  }
  set places [dict get $members $unit]
  set clusters [expr { max(1, int(round(double([llength $places]) / $cells_per_cluster))) }]
  set index 0
  foreach place [cluster_places $places $clusters] {
    lassign $place x y
    set prefix spare_${unit}_$index
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    set cluster [list $tie]

    set counts {}
    foreach { kind cell } $mix {
      dict incr counts $kind
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_${kind}_[expr { [dict get $counts $kind] - 1 }]]
      foreach mterm [[$inst getMaster] getMTerms] {
        if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" } {
          continue
        }
        if { [$mterm getName] eq "CLK" } {
          [$inst findITerm CLK] connect [expr { $unit eq "register_port" ? $port_clock_net : $clock_net }]
        } else {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lappend cluster $inst
    }

    # One row, left to legalization
    set offset 0
    foreach inst $cluster {
      $inst setLocation [expr { $x + $offset }] $y
      $inst setPlacementStatus PLACED
      set offset [expr { $offset + [[$inst getMaster] getWidth] }]
      if { $unit eq "front_end" && $front_end ne "NULL" } {
        $front_end addInst $inst
      }
      if { ![[$inst getMaster] isSequential] } {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    incr total_cells [llength $cluster]
    incr total_clusters
    incr index
  }
}
puts "spares: $total_cells cells in $total_clusters clusters"
