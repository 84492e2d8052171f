# Scan flops
# Every edge-triggered flop with an inverted output and without set or reset
# becomes the scan flop of the same edge, drive and threshold voltage. The
# kit's scan flops have the same inverted output, so the logic is unchanged
# while scan_en is low. The kit has no scan flop with an asynchronous reset or
# a true output, so the reset synchronizers keep their plain flops, and
# synthesis must not use the true-output flops. SI stays open until the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge drive vt] } {
    lappend flops [list $inst "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  }
}

# The kit's scan flop has more pins than the plain one, so the master can't be
# swapped in place: the flop is rebuilt under its own name on the same nets.
foreach flop $flops {
  lassign $flop inst scan_name
  set name [$inst getName]
  set keep [$inst isDoNotTouch]
  set nets {}
  foreach pin { D CLK QN } {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for { pin net } $nets {
    if { $net != "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setDoNotTouch $keep
}
puts "scan: [llength $flops] flops swapped for scan flops"
