# Synthesis of acq_engine with gatesyn, included by the top Makefile

NUM_CORRELATORS ?=
SYNTH_THREADS   ?= 4
SYNTH_DIR       := $(PART_BUILD)/synth
SYNTH_NETLIST   := $(SYNTH_DIR)/acq_engine.v

# RTL sources
# design.json lists the sources in compile order. Before it exists every file
# in rtl/ is read and slang sorts out the order.
ifneq ($(wildcard $(PART_DESIGN)),)
SYNTH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PART_DESIGN)"))["files"]))')
SYNTH_INCLUDE := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PART_DESIGN)")).get("inc") or []))')
else
SYNTH_RTL     := $(wildcard rtl/*.sv)
SYNTH_INCLUDE :=
endif

# The netlist is rebuilt when the correlator count changes.
$(SYNTH_DIR)/parameters.txt: FORCE
	@mkdir -p $(@D)
	@echo "NUM_CORRELATORS=$(NUM_CORRELATORS)" | cmp -s - $@ || echo "NUM_CORRELATORS=$(NUM_CORRELATORS)" > $@

$(SYNTH_DIR)/stages/hints.lec: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(PART_SDC) $(SYNTH_RTL) $(SYNTH_DIR)/parameters.txt
	gatesyn tools/synth.tcl out=$(SYNTH_DIR) threads=$(SYNTH_THREADS) \
	    num_correlators=$(NUM_CORRELATORS) sdc=$(PART_SDC) include="$(SYNTH_INCLUDE)" files="$(SYNTH_RTL)" \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt

.PHONY: synth FORCE
synth: $(SYNTH_NETLIST)

FORCE:
