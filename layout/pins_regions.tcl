# Pins, then the front-end fence
source $::env(LAYOUT_DIR)/pins.tcl
source $::env(LAYOUT_DIR)/regions.tcl
