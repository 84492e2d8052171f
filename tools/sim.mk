# Testbench runs with the simulator, included by the top Makefile

SIM_DIR ?= build/sim
SIM_DESIGN ?= $(PART_DESIGN)
SIM_BIN := $(SIM_DIR)/obj_dir/acq_engine_tb
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SIM_FILES := $(shell python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')

# The clock-gate wrapper instantiates the kit's ICG cell, whose model comes
# from the platform.
$(SIM_BIN): $(SIM_FILES) $(SIM_DESIGN)
	@mkdir -p $(SIM_DIR)
	cd $(SIM_DIR) && poppy verilate --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module acq_engine_tb $(addprefix $(CURDIR)/,$(SIM_FILES)) $(KIT_SEQ_MODEL) \
	    -o acq_engine_tb > build.log 2>&1 || { tail -20 build.log; exit 1; }

# Every run that design.json lists, side by side, each ending in BENCH PASS
.PHONY: sim
sim: $(SIM_BIN)
	python3 scripts/run_bench.py $(SIM_BIN) $(SIM_DIR)/logs $(SIM_DESIGN)
