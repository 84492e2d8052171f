# Layout settings of the 128-correlator part, on top of those of the
# 112-correlator layout

include $(dir $(DESIGN_CONFIG))config.mk

export NUM_CORRELATORS = 128

# Routing
# 2.x keeps the 10 % of M6 that the route setup gives.
export M6_ADJUSTMENT = 0.10

# Floorplan
# The 112-correlator layout's L at a new size: a 335.34 x 223.56 um box
# (1.5:1) less the capture memory's notch of 134.136 x 100.71 um at the
# upper right, and the core 1.08 um inside. The core's 60,257 um2 put the
# first placement's 37,348 um2 at 62 %. The derivation is in the floorplan
# of the 128-correlator part.
export DIE_AREA  = 0 0  335.34 0  335.34 122.85  201.204 122.85  201.204 223.56  0 223.56
export CORE_AREA = 1.08 1.08  334.26 1.08  334.26 121.77  200.124 121.77  200.124 222.48  1.08 222.48

# Spares
# The register port's spare flop hangs on reg_clk, the port's own clock.
export SPARE_PORT_CLOCK = reg_clk

# Broadcast leaves
# The leaves are left out of the front-end fence, where release 1.0 has them.
export FENCE_FREE_LEAVES = 1

# Pins
# Every signal pin where release 2.0's routed layout has it, so that a
# rebuild of the part drops into 2.0's place in the chip. pins_128.csv was
# made from 2.0's layout, whose pins were placed as in config.mk.
export PIN_LIST = $(LAYOUT_DIR)/pins_128.csv
