# Stall copies and broadcast leaves
# Each region has its own copy of the stall register and each pair of groups
# its own broadcast leaf. Equal registers would otherwise be merged or resized
# away by repair, and one register would again drive the whole die.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![regexp {(^|[./])(stall_copy|leaf_)} $name] } {
    continue
  }
  if { ![[$inst getMaster] isSequential] } {
    continue
  }
  $inst setDoNotTouch 1
  incr kept
}
puts "dont_touch: $kept stall copy and broadcast leaf registers"
if { $kept == 0 } {
  utl::error FLW 901 "no stall copy or broadcast leaf registers found"
}
