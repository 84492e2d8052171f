# Own checks of the layout, the netlists and the RTL, included by the top Makefile after pnr.mk

CHECK_STAGE   ?= 3_place
CHECK_ODB      = $(LAYOUT_RESULTS)/$(CHECK_STAGE).odb
# Results of a stage go by the layout's folder and the stage: layout_3_place
CHECK_NAME     = $(notdir $(LAYOUT_WORK))_$(CHECK_STAGE)
CHECK_NETLIST  = $(CHECKS_DIR)/netlist/$(CHECK_NAME).v
CHECK_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PART_DESIGN)"))["files"]))')
KIT_MODELS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ICG_MODEL     := $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS  := sim/macros/fakeram_256x128.v sim/macros/fakeregfile_128x64.v sim/macros/fakeregfile_64x64.v

.PHONY: checks checks-fault
checks: reach slvt reset-x reset-x-netlist scan-shift equiv
checks-fault: reach-fault slvt-fault reset-x-fault scan-shift-fault equiv-fault

# Netlist of a stage
# Taps, fill and decaps carry no logic and are left out.
$(CHECKS_DIR)/netlist/$(notdir $(LAYOUT_WORK))_%.v: $(LAYOUT_RESULTS)/%.odb
	@mkdir -p $(@D)
	echo "read_db $(CURDIR)/$<; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(CURDIR)/$@" > $(@:.v=.tcl)
	$(FLOW) run RUN_LOG_NAME_STEM=checks RUN_SCRIPT=$(CURDIR)/$(@:.v=.tcl) > $(@:.v=.log) 2>&1 || { tail $(@:.v=.log); exit 1; }

# Cell models for netlist simulation
# The kit ships models of its RVT cells only. The LVT and SLVT cells behave
# alike, so their models are copies under the other names.
MODEL_DIR   := $(CHECKS_DIR)/models
CELL_MODELS := $(foreach flavour,R L SL,$(MODEL_DIR)/cells_$(flavour).v)

$(MODEL_DIR)/cells_%.v: $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	cat $^ | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Stall and broadcast reach
REACH_DIR := $(CHECKS_DIR)/reach
REACH_RUN  = $(FLOW) run RUN_LOG_NAME_STEM=checks RUN_SCRIPT=$(CURDIR)/scripts/report_reach.tcl REACH_STAGE=$(CHECK_STAGE) \
    NUM_CORRELATORS=$(NUM_CORRELATORS)

.PHONY: reach reach-fault
reach: $(CHECK_ODB)
	@mkdir -p $(REACH_DIR)
	@$(REACH_RUN) REACH_REPORT=$(CURDIR)/$(REACH_DIR)/$(CHECK_NAME).txt > $(REACH_DIR)/$(CHECK_NAME).log 2>&1; \
	    status=$$?; grep '^reach:' $(REACH_DIR)/$(CHECK_NAME).log || tail $(REACH_DIR)/$(CHECK_NAME).log; exit $$status

# The leaf and stall copy of region 3 merged into those of region 2, as
# synthesis would do without its keep rules
reach-fault: $(CHECK_ODB)
	@mkdir -p $(REACH_DIR)
	$(FLOW) run RUN_LOG_NAME_STEM=checks RUN_SCRIPT=$(CURDIR)/tests/cases/reach_merged_leaf.tcl FAULT_SOURCE=$(CURDIR)/$< \
	    FAULT_ODB=$(CURDIR)/$(REACH_DIR)/merged_leaf.odb > $(REACH_DIR)/merged_leaf_build.log 2>&1
	! $(REACH_RUN) REACH_ODB=$(CURDIR)/$(REACH_DIR)/merged_leaf.odb \
	    REACH_REPORT=$(CURDIR)/$(REACH_DIR)/merged_leaf.txt > $(REACH_DIR)/merged_leaf.log 2>&1
	@grep '^reach:' $(REACH_DIR)/merged_leaf.log
	@grep -E '^fault: .*(leaves|stall copies) of' $(REACH_DIR)/merged_leaf.txt

# SLVT share of the standard cells
SLVT_DIR   := $(CHECKS_DIR)/slvt
SLVT_INPUT ?= $(CHECK_NETLIST)

.PHONY: slvt slvt-fault
slvt: $(SLVT_INPUT)
	@python3 scripts/check_slvt.py $<

# Every RVT cell turned SLVT
slvt-fault: $(SLVT_INPUT)
	@mkdir -p $(SLVT_DIR)
	sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)R /\1SL /' $< > $(SLVT_DIR)/all_slvt.v
	! python3 scripts/check_slvt.py $(SLVT_DIR)/all_slvt.v

# Four-state reset check, on the RTL and on the synthesized netlist
RESET_DIR := $(CHECKS_DIR)/reset
RESET_SIM := poppy sim --top reset_x_tb -nospecify tb/reset_x_tb.sv $(MACRO_MODELS)

.PHONY: reset-x reset-x-netlist reset-x-fault
reset-x: $(CHECK_RTL)
	@mkdir -p $(RESET_DIR)
	@$(RESET_SIM) $(CHECK_RTL) $(ICG_MODEL) > $(RESET_DIR)/rtl.log 2>&1; status=$$?; \
	    grep 'reset x:' $(RESET_DIR)/rtl.log | sed -n '1p;$$p' | uniq; exit $$status

# The netlist is taken as it stands and is no prerequisite, so that the check
# never starts a synthesis run. A netlist with stitched chains fails here,
# because scan_out then shows flops that have no reset.
RESET_NETLIST ?= $(SYNTH_NETLIST)

reset-x-netlist: $(CELL_MODELS)
	@mkdir -p $(RESET_DIR)
	@test -f $(RESET_NETLIST) || { echo "reset x: FAIL, no netlist $(RESET_NETLIST)"; exit 1; }
	@$(RESET_SIM) $(RESET_NETLIST) $(CELL_MODELS) > $(RESET_DIR)/netlist.log 2>&1; status=$$?; \
	    grep 'reset x:' $(RESET_DIR)/netlist.log | sed -n '1p;$$p' | uniq; exit $$status

# reg_irq without its reset
REGS_RTL = $(filter %/acq_regs.sv,$(CHECK_RTL))
reset-x-fault: $(CHECK_RTL)
	@mkdir -p $(RESET_DIR)
	sed 's/^\( *\)reg_irq <= 1.b0;/\1;/' $(REGS_RTL) > $(RESET_DIR)/acq_regs_irq_unreset.sv
	! cmp -s $(REGS_RTL) $(RESET_DIR)/acq_regs_irq_unreset.sv
	! $(RESET_SIM) $(subst $(REGS_RTL),$(RESET_DIR)/acq_regs_irq_unreset.sv,$(CHECK_RTL)) $(ICG_MODEL) \
	    > $(RESET_DIR)/fault.log 2>&1
	@grep 'reset x:' $(RESET_DIR)/fault.log | sed -n '1p;$$p'

# Scan shift through the stitched chains
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_SIM  = poppy sim --top scan_shift_tb -nospecify tb/scan/scan_shift_tb.sv $(CELL_MODELS) $(MACRO_MODELS)

.PHONY: scan-shift scan-shift-fault
scan-shift: $(CHECK_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift_sim.py lengths $< $(SCAN_DIR)/$(CHECK_NAME).f
	@$(SCAN_SIM) $< -f $(SCAN_DIR)/$(CHECK_NAME).f > $(SCAN_DIR)/$(CHECK_NAME).log 2>&1; status=$$?; \
	    grep 'scan shift:' $(SCAN_DIR)/$(CHECK_NAME).log || tail $(SCAN_DIR)/$(CHECK_NAME).log; exit $$status

# Chain 3 cut open at its 900th flop
scan-shift-fault: $(CHECK_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift_sim.py lengths $< $(SCAN_DIR)/$(CHECK_NAME).f
	python3 scripts/scan_shift_sim.py cut $< $(SCAN_DIR)/cut_chain.v
	! $(SCAN_SIM) $(SCAN_DIR)/cut_chain.v -f $(SCAN_DIR)/$(CHECK_NAME).f > $(SCAN_DIR)/cut_chain.log 2>&1
	@grep 'scan shift:' $(SCAN_DIR)/cut_chain.log

# Equivalence with the RTL
include tools/eqcheck.mk
