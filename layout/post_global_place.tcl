# Scan chains, then the spare cells, which stay out of them
source $::env(LAYOUT_DIR)/scan_stitch.tcl
source $::env(LAYOUT_DIR)/spares.tcl
