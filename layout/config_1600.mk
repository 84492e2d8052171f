# Layout settings of the 1.6 GHz grade of the 128-correlator part, on top of
# those of the part (release 2.0). The grade drops into the place of 2.0:
# the same outline, and every pin as 2.0's routed layout has it.

include $(dir $(DESIGN_CONFIG))config_128.mk

# Constraints at 625 ps
export SDC_FILE   = $(PROJECT_DIR)/constraints/acq_engine_1600.func.sdc
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/acq_engine_1600.func.sdc

# Pins of release 2.0
export PIN_LIST = $(LAYOUT_DIR)/pins_128.csv

# Broadcast leaves in fences of their own beside their pairs of groups
export LEAF_FENCES = 1

# Every output port driven by a buffer that drives nothing else
export ISOLATE_OUTPUT_PORTS = 1

# Scan chains start and end on core-clock flops
export SCAN_CORE_CLOCK_ENDS = 1
