# Pins, then the front-end fence
if { [info exists ::env(PIN_LIST)] && $::env(PIN_LIST) ne "" } {
  source $::env(LAYOUT_DIR)/pins_fixed.tcl
} else {
  source $::env(LAYOUT_DIR)/pins.tcl
}
source $::env(LAYOUT_DIR)/regions.tcl
