# Layout with laypnr in OpenROAD-flow-scripts, included by the top Makefile

PNR_THREADS ?= 4
LAYOUT_WORK := build/acq_engine/layout
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/acq_engine/base

# The platform sets its own don't-use list, which bars every scan flop and
# clock gate; only a command-line value replaces it. Scan flops must be
# sizable by repair, so only the fractional sizes and the flops without a
# scan twin stay barred.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/layout/config.mk WORK_HOME=$(CURDIR)/$(LAYOUT_WORK) \
    OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(PNR_THREADS) TMPDIR=/tmp \
    DONT_USE_CELLS="$(PNR_DONT_USE)" \
    SYNTH_NETLIST_FILES=$(CURDIR)/$(LAYOUT_RESULTS)/1_2_yosys.v \
    SDC_FILE=$(CURDIR)/$(LAYOUT_RESULTS)/1_2_yosys.sdc \
    -o $(CURDIR)/$(LAYOUT_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(LAYOUT_RESULTS)/1_2_yosys.sdc

# The flow's starting netlist is replaced only when its content changes, so a
# fresh checkout with new file dates does not redo the layout.
.PHONY: layout-input
layout-input: $(SYNTH_NETLIST)
	@mkdir -p $(LAYOUT_RESULTS)
	@cmp -s $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v || cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	@cmp -s constraints/acq_engine.func.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc || cp constraints/acq_engine.func.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts grt route finish
floorplan place cts grt route finish: layout-input
	$(FLOW) $@

# DEF of a stage, for the sign-off command and pictures
$(LAYOUT_RESULTS)/%.def: $(LAYOUT_RESULTS)/%.odb
	echo "read_db $<; write_def $@" > $(LAYOUT_WORK)/write_def.tcl
	laypnr -exit $(LAYOUT_WORK)/write_def.tcl > $(LAYOUT_WORK)/write_def.log 2>&1

# Floorplan and scan targets of the placed design
.PHONY: check-floorplan
check-floorplan: $(LAYOUT_RESULTS)/3_place.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

# The same check on a deliberately bad layout must fail
FAULT_ODB := $(CURDIR)/$(LAYOUT_WORK)/floorplan_fault.odb
.PHONY: check-floorplan-fault
check-floorplan-fault: $(LAYOUT_RESULTS)/3_place.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/floorplan_fault.tcl FAULT_ODB=$(FAULT_ODB) > $(LAYOUT_WORK)/fault_build.log 2>&1
	! $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_ODB=$(FAULT_ODB) > $(LAYOUT_WORK)/fault_check.log 2>&1
	grep -E 'FAIL' $(LAYOUT_WORK)/fault_check.log | head -5

# Timing report of a stage: make timing-3_place
timing-%: $(LAYOUT_RESULTS)/%.odb
	@mkdir -p build/reports
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl STAGE=$* REPORT_FILE=$(CURDIR)/build/reports/$*.timing.txt > build/reports/$*.timing.log 2>&1 || { tail build/reports/$*.timing.log; exit 1; }
	@head -3 build/reports/$*.timing.txt

# Clock latency and skew of a stage, at SS and at FF in sessions of their own:
# make clock-4_cts
clock-%: $(LAYOUT_RESULTS)/%.odb
	@mkdir -p $(LAYOUT_WORK)/reports
	@for corner in slow fast; do \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/report_clock.tcl STAGE=$* CLOCK_CORNER=$$corner \
	    REPORT_FILE=$(CURDIR)/$(LAYOUT_WORK)/reports/$*.clock.$$corner.txt \
	    > $(LAYOUT_WORK)/reports/$*.clock.$$corner.log 2>&1 \
	    || { tail $(LAYOUT_WORK)/reports/$*.clock.$$corner.log; exit 1; }; \
	  sed -n '1,/^$$/p;/^clk:/,/^$$/p;/^reg_clk:/,/^$$/p' $(LAYOUT_WORK)/reports/$*.clock.$$corner.txt; \
	done

# Final layout at the paths that the sign-off configuration names
LAYOUT_FINAL ?= build/acq_engine/final
.PHONY: final
final: finish
	@mkdir -p $(LAYOUT_FINAL)
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_FINAL)/acq_engine.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_FINAL)/acq_engine.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_FINAL)/acq_engine.v
