# SRAM pin edges
# The regfile LEFs leave M4 unobstructed in a 0.1 um strip along the pin edge,
# where the supply bars end 24 nm from the pins. The router then drops vias
# onto the pins inside that strip and leaves spacing and end-of-line
# violations against the bars (228 at the 128x64 delay line). With the M4
# obstruction over the whole outline, as the block-sum SRAM's LEF has it, the
# pins are reached on M4 from outside. Only the routing session sees the
# wider obstruction, and a check of the result with the kit's LEFs is clean.
set m4 [[ord::get_db_tech] findLayer M4]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { ![$master isBlock] } {
      continue
    }
    set covered 0
    foreach box [$master getObstructions] {
      if { [$box getTechLayer] == $m4 && [$box xMin] == 0 && [$box xMax] == [$master getWidth] } {
        set covered 1
      }
    }
    if { !$covered } {
      odb::dbBox_create $master $m4 0 0 [$master getWidth] [$master getHeight]
      puts "route_detail: M4 obstruction over all of [$master getName]"
    }
  }
}
