# Read-back of the abstract: the L outline, and the capture memory's footprint in the notch

set results {}
proc report_item { item ok detail } {
  global results
  lappend results [list $item $ok $detail]
}

proc finish {} {
  global results
  set failed 0
  foreach result $results {
    lassign $result item ok detail
    puts [format "%-7s %s: %s" [expr { $ok ? "PASS" : "FAIL" }] $item $detail]
    if { !$ok } {
      incr failed
    }
  }
  if { $failed || [llength $results] == 0 } {
    puts "abstract check: FAIL, $failed of [llength $results] items failed"
    exit 1
  }
  puts "abstract check: PASS, [llength $results] items"
  exit 0
}

proc fail { detail } {
  report_item input 0 $detail
  finish
}

# Shapes are lists {layer x1 y1 x2 y2} in database units
proc overlap { a b } {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  return [expr { $layer_a eq $layer_b && min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1) }]
}

proc inside { shape box } {
  lassign $shape layer x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  return [expr { $x1 >= $bx1 && $y1 >= $by1 && $x2 <= $bx2 && $y2 <= $by2 }]
}

proc in_outline { shape } {
  global bounds notch
  return [expr { [inside $shape $bounds] && ![overlap $shape [list [lindex $shape 0] {*}$notch]] }]
}

proc union_area { shapes } {
  set xs [lsort -integer -unique [concat {*}[lmap shape $shapes { list [lindex $shape 1] [lindex $shape 3] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap shape $shapes { list [lindex $shape 2] [lindex $shape 4] }]]]
  set area 0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      foreach shape $shapes {
        if { [inside [list {} $x1 $y1 $x2 $y2] [lrange $shape 1 4]] } {
          set area [expr { $area + ($x2 - $x1) * ($y2 - $y1) }]
          break
        }
      }
    }
  }
  return $area
}

# A polygon as one string, from its leftmost lowest corner and in the direction
# that sorts first, so that two listings of one outline compare equal
proc canonical { points } {
  if { [lindex $points 0] eq [lindex $points end] } {
    set points [lrange $points 0 end-1]
  }
  set first [lindex [lsort -integer -index 0 [lsort -integer -index 1 $points]] 0]
  set forms {}
  foreach order [list $points [lreverse $points]] {
    set index [lsearch -exact $order $first]
    lappend forms [concat [lrange $order $index end] [lrange $order 0 $index-1]]
  }
  return [lindex [lsort $forms] 0]
}

foreach name {TECH_LEF ABSTRACT_LEF STAND_IN_LEF OUTLINE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach name {TECH_LEF ABSTRACT_LEF} {
  if { ![file readable $::env($name)] } {
    fail "$::env($name) is missing"
  }
}
set required_layers [expr { [info exists ::env(REQUIRED_LAYERS)] ? $::env(REQUIRED_LAYERS) : {M1 M2 M3 M4 M5 M6 M7 M8 M9} }]

read_lef $::env(TECH_LEF)
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu { microns } {
  global dbu
  return [expr { round($microns * $dbu) }]
}
proc um { value } {
  global dbu
  return [format %.3f [expr { $value / double($dbu) }]]
}

# Expected outline: an L, six corners, one of its box's corners cut away
set outline {}
foreach {x y} $::env(OUTLINE) {
  if { ![string is double -strict $x] || ![string is double -strict $y] } {
    fail "OUTLINE is not a list of coordinates: $::env(OUTLINE)"
  }
  lappend outline [list [dbu $x] [dbu $y]]
}
if { [llength $outline] != 6 } {
  fail "OUTLINE has [llength $outline] corners, not the six of an L"
}
set xs [lmap point $outline { lindex $point 0 }]
set ys [lmap point $outline { lindex $point 1 }]
set bounds [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
lassign $bounds box_x1 box_y1 box_x2 box_y2
set missing {}
foreach corner [list [list $box_x1 $box_y1] [list $box_x2 $box_y1] [list $box_x2 $box_y2] [list $box_x1 $box_y2]] {
  if { $corner ni $outline } {
    lappend missing $corner
  }
}
set inner {}
foreach point $outline {
  lassign $point x y
  if { $x > $box_x1 && $x < $box_x2 && $y > $box_y1 && $y < $box_y2 } {
    lappend inner $point
  }
}
if { [llength $missing] != 1 || [llength $inner] != 1 } {
  fail "OUTLINE is not an L"
}
lassign [concat {*}$missing {*}$inner] corner_x corner_y inner_x inner_y
set notch [list [expr { min($corner_x, $inner_x) }] [expr { min($corner_y, $inner_y) }] \
               [expr { max($corner_x, $inner_x) }] [expr { max($corner_y, $inner_y) }]]
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
set outline_area [expr { ($box_x2 - $box_x1) * ($box_y2 - $box_y1) - ($notch_x2 - $notch_x1) * ($notch_y2 - $notch_y1) }]

# Abstract as written
# Reading the file ourselves gives the OVERLAP outline, which the kit's
# technology has no layer for, and the obstructions to compare against what
# the reader kept.
set channel [open $::env(ABSTRACT_LEF)]
set lines [split [read $channel] \n]
close $channel
set macros [lsearch -all -regexp $lines {^\s*MACRO\s}]
if { [llength $macros] != 1 } {
  fail "[llength $macros] macros in $::env(ABSTRACT_LEF), not one"
}
regexp {^\s*MACRO\s+(\S+)} [lindex $lines [lindex $macros 0]] -> macro
set size_line [lsearch -inline -regexp $lines {^\s*SIZE\s}]
if { ![regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;\s*$} $size_line -> width height] } {
  fail "no SIZE in $::env(ABSTRACT_LEF)"
}
report_item size [expr { [dbu $width] == $box_x2 - $box_x1 && [dbu $height] == $box_y2 - $box_y1 }] \
  "SIZE $width BY $height, box [um [expr { $box_x2 - $box_x1 }]] x [um [expr { $box_y2 - $box_y1 }]] um"
set origin_line [lsearch -inline -regexp $lines {^\s*ORIGIN\s}]
if { $origin_line ne "" && ![regexp {^\s*ORIGIN\s+0(\.0*)?\s+0(\.0*)?\s*;\s*$} $origin_line] } {
  fail "ORIGIN other than 0 0: [string trim $origin_line]"
}

set start [lsearch -regexp $lines {^\s*OBS\s*$}]
if { $start < 0 } {
  fail "no OBS in $::env(ABSTRACT_LEF)"
}
set written {}
set overlap_points {}
set layer ""
for { set index [expr { $start + 1 }] } { $index < [llength $lines] } { incr index } {
  set line [string trim [lindex $lines $index]]
  if { $line eq "END" } {
    break
  }
  if { [regexp {^LAYER\s+(\S+)\s*;$} $line -> layer] } {
    continue
  }
  set numbers [regexp -inline -all {[-+0-9.eE]+} [regsub {^(RECT|POLYGON)\s} $line ""]]
  if { $layer ne "" && [regexp {^RECT\s+[-+0-9.eE\s]+;$} $line] && [llength $numbers] == 4 } {
    lassign [lmap number $numbers { dbu $number }] x1 y1 x2 y2
    dict lappend written $layer [list $layer [expr { min($x1, $x2) }] [expr { min($y1, $y2) }] [expr { max($x1, $x2) }] [expr { max($y1, $y2) }]]
  } elseif { $layer eq "OVERLAP" && [regexp {^POLYGON\s+[-+0-9.eE\s]+;$} $line] && [llength $numbers] >= 8 && [llength $numbers] % 2 == 0 } {
    foreach {x y} $numbers {
      lappend overlap_points [list [dbu $x] [dbu $y]]
    }
  } else {
    fail "unparsed OBS line [expr { $index + 1 }] of $::env(ABSTRACT_LEF): $line"
  }
}
if { $index == [llength $lines] } {
  fail "OBS of $::env(ABSTRACT_LEF) has no END"
}
dict unset written OVERLAP

# Outline
if { $overlap_points eq "" } {
  report_item outline 0 "no OVERLAP polygon"
} else {
  report_item outline [expr { [canonical $overlap_points] eq [canonical $outline] }] \
    "OVERLAP polygon [join [lmap point $overlap_points { format (%s,%s) [um [lindex $point 0]] [um [lindex $point 1]] }]]"
}

# Stand-in of the capture memory, the notch's size, on every obstructed layer
set layers [dict keys $written]
set stand_in capture_memory_stand_in
set channel [open $::env(STAND_IN_LEF) w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $channel "MACRO $stand_in\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $channel "  SIZE [um [expr { $notch_x2 - $notch_x1 }]] BY [um [expr { $notch_y2 - $notch_y1 }]] ;\n  OBS"
foreach name $layers {
  puts $channel "    LAYER $name ;\n      RECT 0 0 [um [expr { $notch_x2 - $notch_x1 }]] [um [expr { $notch_y2 - $notch_y1 }]] ;"
}
puts $channel "  END\nEND $stand_in\n\nEND LIBRARY"
close $channel

read_lef $::env(ABSTRACT_LEF)
read_lef $::env(STAND_IN_LEF)
set db [ord::get_db]
set engine [$db findMaster $macro]
set memory [$db findMaster $stand_in]
if { $engine eq "NULL" || $memory eq "NULL" } {
  fail "the reader made no master of $macro or $stand_in"
}

# What the reader kept
set kept {}
foreach box [$engine getObstructions] {
  if { [$box getTechLayer] eq "NULL" } {
    fail "obstruction of $macro without a layer"
  }
  set name [[$box getTechLayer] getName]
  dict lappend kept $name [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set lost {}
foreach name [lsort -unique [concat $layers [dict keys $kept]]] {
  set file_count [expr { [dict exists $written $name] ? [llength [dict get $written $name]] : 0 }]
  set read_count [expr { [dict exists $kept $name] ? [llength [dict get $kept $name]] : 0 }]
  if { $file_count != $read_count } {
    lappend lost "$name $file_count written, $read_count read"
  }
}
report_item read-back [expr { [llength $lost] == 0 }] \
  [expr { [llength $lost] ? "[llength $lost] layers differ from the file: [join [lrange $lost 0 4] {, }]" : "[llength [$engine getObstructions]] obstructions on [llength $layers] layers, as written" }]

# Obstructions cover exactly the L
set absent {}
foreach name $required_layers {
  if { ![dict exists $kept $name] } {
    lappend absent $name
  }
}
report_item layers [expr { [llength $absent] == 0 }] \
  [expr { [llength $absent] ? "no obstruction on [join $absent]" : "obstructions on [llength $layers] layers, [join $required_layers] among them" }]
set wrong {}
dict for {name shapes} $kept {
  set outside 0
  foreach shape $shapes {
    if { ![in_outline $shape] } {
      incr outside
    }
  }
  set area [union_area $shapes]
  if { $outside || $area != $outline_area } {
    lappend wrong "$name ([format %.1f [expr { $area / double($dbu) / $dbu }]] um2 covered, $outside/[llength $shapes] rectangles outside it)"
  }
}
report_item cover [expr { [llength $wrong] == 0 }] \
  [expr { [llength $wrong] ? "not the L of [format %.1f [expr { $outline_area / double($dbu) / $dbu }]] um2 on [join [lrange $wrong 0 4] {, }][expr { [llength $wrong] > 5 ? " and [expr { [llength $wrong] - 5 }] more layers" : "" }]" : "every layer covers the L, [format %.1f [expr { $outline_area / double($dbu) / $dbu }]] um2" }]

set pins {}
foreach mterm [$engine getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] eq "NULL" } {
        fail "pin [$mterm getName] has a shape without a layer"
      }
      lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$mterm getName]]
    }
  }
}
set stray {}
foreach pin $pins {
  if { ![in_outline $pin] } {
    lappend stray [lindex $pin 5]
  }
}
report_item pins [expr { [llength $pins] > 0 && [llength $stray] == 0 }] \
  "[llength [$engine getMTerms]] pins, [llength $pins] shapes, [llength $stray] outside the L[expr { [llength $stray] ? ": [join [lrange $stray 0 4]]" : "" }]"

# Empty top with the block at the origin and the stand-in in the notch
set chip [odb::dbChip_create $db $tech]
set top [odb::dbBlock_create $chip abstract_top]
$top setDieArea [odb::new_Rect $box_x1 $box_y1 $box_x2 $box_y2]
set engine_inst [odb::dbInst_create $top $engine u_engine]
set memory_inst [odb::dbInst_create $top $memory u_capture_memory]
$engine_inst setOrient R0
$engine_inst setOrigin 0 0
$memory_inst setOrient R0
$memory_inst setOrigin $notch_x1 $notch_y1
$engine_inst setPlacementStatus FIRM
$memory_inst setPlacementStatus FIRM

set engine_box [$engine_inst getBBox]
set memory_box [$memory_inst getBBox]
set memory_rect [list [$memory_box xMin] [$memory_box yMin] [$memory_box xMax] [$memory_box yMax]]
report_item placement [expr { [$engine_box xMin] == 0 && [$engine_box yMin] == 0 && $memory_rect eq $notch
                              && [inside [list {} {*}$memory_rect] $bounds] }] \
  "stand-in [um [$memory_box getDX]] x [um [$memory_box getDY]] um at ([um [$memory_box xMin]], [um [$memory_box yMin]]) on the notch's lower and left edges, inside the box"

# Shapes in the top, each instance at R0 from its origin
proc placed { shapes inst } {
  lassign [$inst getOrigin] dx dy
  lmap shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    list $layer [expr { $x1 + $dx }] [expr { $y1 + $dy }] [expr { $x2 + $dx }] [expr { $y2 + $dy }]
  }
}
set engine_shapes [placed [concat {*}[dict values $kept] [lmap pin $pins { lrange $pin 0 4 }]] $engine_inst]
set memory_shapes {}
foreach box [$memory getObstructions] {
  lappend memory_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set memory_shapes [placed $memory_shapes $memory_inst]
set clashes {}
foreach a $engine_shapes {
  foreach b $memory_shapes {
    if { [overlap $a $b] } {
      dict incr clashes [lindex $a 0]
    }
  }
}
report_item overlap [expr { [llength $memory_shapes] > 0 && [dict size $clashes] == 0 }] \
  [expr { [dict size $clashes] ? "shapes of both overlap on [join [dict keys $clashes]]" : "[llength $engine_shapes] shapes of the block and [llength $memory_shapes] of the stand-in, none overlapping" }]

finish
