# Placed design with the leaf and stall copy of region 3 merged into region 2

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set merged 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match {u_sample_in.g_region\\\[3\\\].*} $name]
    || ![regexp {\.(leaf_[a-z]+|stall_copy)} $name] } {
    continue
  }
  set partner [$block findInst [string map [list {g_region\[3\]} {g_region\[2\]}] $name]]
  set load_net [[$inst findITerm QN] getNet]
  set partner_net [[$partner findITerm QN] getNet]
  if { $load_net != "NULL" && $partner_net != "NULL" } {
    $load_net setDoNotTouch 0
    $partner_net setDoNotTouch 0
    foreach iterm [$load_net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SI" } {
        set load [$iterm getInst]
        set keep [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $partner_net
        $load setDoNotTouch $keep
      }
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr merged
}
puts "fault: $merged registers of region 3 merged into region 2"
write_db $::env(FAULT_ODB)
