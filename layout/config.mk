# Layout settings for acq_engine on ASAP7, read by the OpenROAD-flow-scripts Makefile

export LAYOUT_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR  := $(abspath $(LAYOUT_DIR)/..)

export PLATFORM         = asap7
export DESIGN_NAME      = acq_engine
export DESIGN_NICKNAME  = acq_engine

# Inputs
# The netlist comes from synthesis, which the top Makefile runs first. Layout
# works in functional mode.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/acq_engine/synth/acq_engine.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/acq_engine.func.sdc

# Libraries
# Sign-off times setup at SS, so layout times at the slow corner too rather
# than at the platform's default fast one.
export CORNER        = WC
export ASAP7_USE_VT ?= RVT LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Floorplan
# L-shaped die in a 315.9 x 210.6 um box (1.5:1). The capture memory's notch
# is the upper right 40 % of the width (126.36 um) and 45 % of the height
# (94.77 um). The core is the same L, 1.08 um inside the die, on whole sites
# (0.054 um) and rows (0.27 um). Its 53,421 um2 put the placed cells and
# SRAMs of the first placed run (33,135 um2) at 62 %. A polygon die gets
# obstructions on every layer over the notch from the floorplan step itself,
# so the notch stays free of cells, wires and grid.
export DIE_AREA  = 0 0  315.9 0  315.9 115.83  189.54 115.83  189.54 210.6  0 210.6
export CORE_AREA = 1.08 1.08  314.82 1.08  314.82 114.75  188.46 114.75  188.46 209.52  1.08 209.52

export PRE_FLOORPLAN_TCL    = $(LAYOUT_DIR)/dont_touch.tcl
export POST_FLOORPLAN_TCL   = $(LAYOUT_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(LAYOUT_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/pins_regions.tcl
export TAPCELL_TCL          = $(LAYOUT_DIR)/tapcell.tcl
export PDN_TCL              = $(LAYOUT_DIR)/pdn.tcl

# Rows stop 2 um short of every macro, which leaves the router room to reach
# the SRAM pins on M4.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Routing layers
# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Pins
# pins.tcl fixes the sample, scan and test pins and confines the register
# port to the left edge. The pin placer puts the register pins there after
# the first global placement.
export IO_PLACER_H     = M4
export IO_PLACER_V     = M5
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks

# Every signal pin where release 1.0's routed layout has it, so that a
# rebuild drops into 1.0's place in the chip. Without PIN_LIST the pins are
# placed as above, which is how pins_112.csv was made.
export PIN_LIST = $(LAYOUT_DIR)/pins_112.csv

# Scan chains start and end on core-clock flops
# The scan inputs are timed against clk, and a chain that started at a
# reg_clk flop left -0.43 ps of hold at FF after repair on the pins above.
export SCAN_CORE_CLOCK_ENDS = 1

# Placement
# Ports get no buffers: the register behind each pin drives it or is driven
# by it directly, and pins.tcl weights those nets so the register sits at the
# pin.
export PLACE_DENSITY         ?= 0.65
export DONT_BUFFER_PORTS      = 1
export POST_GLOBAL_PLACE_TCL  = $(LAYOUT_DIR)/post_global_place.tcl

# Corners
# Placement times at SS alone. From the clock tree on, each stage loads SS and
# FF together, so that repair sees setup at SS and hold at both. The test on
# the make goal keeps the earlier stages on one corner.
ifneq ($(filter do-4_% do-5_% do-6_%,$(MAKECMDGOALS)),)
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
endif

# Clock tree
# An LVT tree of BUFx12f, with a BUFx16f at the root, bounded to the 30 ps
# that the port registers may lie from the mean arrival. LVT keeps the
# insertion delay, and with it the derated part of each clock path, short.
# The tree builder hangs the SRAM clock pins on the register tree behind
# their gates by itself (within 10 ps of the mean arrival), so they stay
# connected. Timing repair waits for post_cts.tcl, which reads the
# constraints again against the built tree.
export PRE_CTS_TCL            = $(LAYOUT_DIR)/cts_setup.tcl
export CTS_ARGS               = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LAYOUT_DIR)/post_cts.tcl
export LAYOUT_SDC             = $(PROJECT_DIR)/constraints/acq_engine.func.sdc

# Hold is signed off with 8 ps of uncertainty on extracted wires. The extra
# 10 ps covers what extraction adds over the estimates.
export HOLD_SLACK_MARGIN = 10

# Routing
# In 1.0.2 the global route left one gcell edge of M6 beside the 128x64
# delay line, where the register port's nets cross to its pins, with 8 nets
# on the 7 tracks that a derate of 10 % (or anything down to 2 %) leaves of
# its 8, and the detailed router routed them without a marker. 1.x gives M6
# its whole capacity.
export M6_ADJUSTMENT        ?= 0
export PRE_GLOBAL_ROUTE_TCL  = $(LAYOUT_DIR)/route_setup.tcl
export PRE_DETAIL_ROUTE_TCL  = $(LAYOUT_DIR)/route_detail.tcl

# Finishing
# The fakeregfiles have no layout.
export GDS_ALLOW_EMPTY       = fake.*
export PRE_FINAL_REPORT_TCL  = $(LAYOUT_DIR)/finish_setup.tcl
export POST_FINAL_REPORT_TCL = $(LAYOUT_DIR)/finish_timing.tcl
