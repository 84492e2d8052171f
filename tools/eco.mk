# Metal-only ECO of release 1.0 (revision 1.1), included by the top Makefile
# after pnr.mk and checks.mk

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/*.patch)

# Patched copy of the RTL, bench, model and SRAM models
# Rebuilt when a patch or a patched file changes, by content, so that a fresh
# checkout with new dates does not redo the stages behind it. Each call
# patches in a folder of its own, so that two chains of make signoff can
# call it at once.
ECO_ORIGINALS := $(wildcard rtl/*.sv tb/*.sv tb/*.rst model/*.sv sim/macros/*.v)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/stamp

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(ECO_ORIGINALS) FORCE
	@mkdir -p $(ECO_DIR)
	@next=$$(mktemp -d $(CURDIR)/$(ECO_DIR)/next.XXXXXX) && mkdir -p $$next/src/sim && \
	cp -r rtl tb model $$next/src/ && cp -r sim/macros $$next/src/sim/ && \
	cd $$next/src && for patch in $(abspath $(ECO_PATCHES)); do \
	    patch -p1 --no-backup-if-mismatch < $$patch > /dev/null || { echo "$$patch does not apply"; rm -rf $$next; exit 1; }; done && \
	find . -type f ! -name stamp | sort | xargs md5sum > stamp && cd $(CURDIR) && \
	if cmp -s $$next/src/stamp $@; then rm -rf $$next; \
	else rm -rf $(ECO_SRC) && mv $$next/src $(ECO_SRC) && rm -rf $$next && echo "patched sources in $(ECO_SRC)"; fi

# Every bench run of the revision on the patched copy, side by side
.PHONY: eco-sim
eco-sim: eco-sources
	$(MAKE) --no-print-directory sim SIM_DESIGN=eco/design.json SIM_DIR=$(ECO_DIR)/sim

# Synthesis of the patched RTL, for the equivalence proofs
ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-synth
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)"

# ECO stage on the release 1.0 routed database
# It runs again only when the start database, its constraints or the scripts
# change in content.
ECO_RESULTS := $(LAYOUT_WORK)/results/asap7/acq_engine/eco
ECO_LOGS    := $(LAYOUT_WORK)/logs/asap7/acq_engine/eco
ECO_REPORTS := $(LAYOUT_WORK)/reports/asap7/acq_engine/eco
ECO_FINAL   := build/acq_engine/eco
ECO_START   := $(LAYOUT_WORK)/results/asap7/acq_engine/base
ECO_INPUTS  := $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc eco/metal_eco.tcl \
    layout/route_setup.tcl layout/route_detail.tcl layout/finish_setup.tcl layout/finish_timing.tcl

$(ECO_RESULTS)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_INPUTS) | cmp -s - $@ || md5sum $(ECO_INPUTS) > $@

# The final report must write the DEF before the GDS merge reads it. Under
# make -j the flow's own targets would run side by side, so each flow call
# runs alone and serially.
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/inputs.md5
	rm -f $(ECO_RESULTS)/6_*
	$(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_START_ODB=$(CURDIR)/$(ECO_START)/6_final.odb > /dev/null || { tail $(ECO_LOGS)/6_0_eco.log; exit 1; }
	@grep -E '^eco: [0-9]+ (spare|nets)' $(ECO_LOGS)/6_0_eco.log
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW) -j1 FLOW_VARIANT=eco do-6_report > $(ECO_LOGS)/finish.log 2>&1 || { tail $(ECO_LOGS)/finish.log; exit 1; }
	$(FLOW) -j1 FLOW_VARIANT=eco do-gds >> $(ECO_LOGS)/finish.log 2>&1 || { tail $(ECO_LOGS)/finish.log; exit 1; }

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/acq_engine.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/acq_engine.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/acq_engine.v

# Own checks on the ECO database
# The same scripts as for release 1.0, on the ECO variant, the patched RTL
# and its synthesis. The flow report takes router DRC and slack from the ECO
# stage, and overflow from release 1.0's global route: the incremental route
# of the ECO writes no congestion report.
ECO_CHECKS := $(ECO_DIR)/checks
# SYNTH_RTL too, so that a synthesis that the checks find stale is made from
# the patched RTL and not from release 1.0's
ECO_CHECK_VARIABLES := FLOW_VARIANT=eco LAYOUT_RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(ECO_CHECKS) \
    SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)" CHECK_RTL="$(ECO_RTL)" CHECK_STAGE=6_final

.PHONY: eco-checks eco-check-flow eco-check-floorplan eco-equiv
eco-checks: eco-check-flow eco-check-floorplan
	$(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) reach slvt reset-x scan-shift equiv
	$(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) reset-x-netlist RESET_NETLIST=$(ECO_CHECKS)/netlist/layout_6_final.v

eco-equiv:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) equiv

eco-check-flow: $(ECO_RESULTS)/6_final.odb
	python3 scripts/check_flow_report.py $(ECO_REPORTS) $(LAYOUT_WORK)/logs/asap7/acq_engine/base

eco-check-floorplan: $(ECO_RESULTS)/6_final.odb
	$(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    CHECK_ODB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb RUN_LOG_NAME_STEM=check_floorplan

# Whole sign-off of revision 1.1
ECO_SIGNOFF_CONFIG := signoff/acq_engine_eco.toml

.PHONY: signoff-eco
signoff-eco:
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/acq_engine-eco
