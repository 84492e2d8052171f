# Pins from a pin list
# A part that drops into the place of another takes its pins as that part's
# routed layout has them: every signal pin on the same layer, at the same
# centre and of the same size (PIN_LIST, written by scripts/write_pin_list.py).
# place_pin fixes each, so the pin placer after the first global placement
# has nothing left to move.
set block [ord::get_db_block]
set channel [open $::env(PIN_LIST)]
set placed 0
while { [gets $channel line] >= 0 } {
  if { [string match "#*" $line] || [string match "pin,*" $line] } {
    continue
  }
  lassign [split $line ,] name layer x y width height
  if { [$block findBTerm $name] == "NULL" } {
    utl::error FLW 921 "pin list: no port $name"
  }
  place_pin -pin_name $name -layer $layer -pin_size [list $width $height] -location [list $x $y]
  incr placed
}
close $channel
set signals 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    incr signals
  }
}
if { $placed != $signals } {
  utl::error FLW 922 "pin list: $placed pins placed, the design has $signals signal ports"
}
puts "pin list: $placed pins placed from [file tail $::env(PIN_LIST)]"

# Port nets pull four times as hard as a plain net (pins.tcl gives the reason).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net != "NULL" && [$bterm getSigType] == "SIGNAL" && [llength [$net getITerms]] <= 2 } {
    $net setWeight 4
  }
}
