# Bad layout for the floorplan check: one SRAM turned to R180 and one cell
# moved into the notch. The check must fail on the result.
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

set die [$block getDieArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] == "CORE" } {
    $inst setLocation [expr { [$die xMax] - 20000 }] [expr { [$die yMax] - 20000 }]
    break
  }
}

write_db $::env(FAULT_ODB)
