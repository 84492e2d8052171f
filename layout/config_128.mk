# Layout settings of the 128-correlator part, on top of those of the
# 112-correlator layout

include $(dir $(DESIGN_CONFIG))config.mk

export NUM_CORRELATORS = 128

# Floorplan
# The same L as the 112-correlator layout, derived in the floorplan
# document's section on this part.
export DIE_AREA  = 0 0  335.34 0  335.34 122.85  201.204 122.85  201.204 223.56  0 223.56
export CORE_AREA = 1.08 1.08  334.26 1.08  334.26 121.77  200.124 121.77  200.124 222.48  1.08 222.48

# Spares
# The register port's spare flop hangs on reg_clk, the port's own clock.
export SPARE_PORT_CLOCK = reg_clk
