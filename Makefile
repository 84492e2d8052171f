# acq_engine: RTL to placed layout, bench and checks

export FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash

.PHONY: all
all: final check-floorplan check-flow picture eco views

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/checks.mk
include tools/views_timing.mk
include tools/views_abstract.mk
include tools/report_classes.mk
include tools/eco.mk

SIGNOFF_CONFIG := signoff/acq_engine.toml

# Sign-off of the constraints and taps on the placed design
.PHONY: early
early: $(LAYOUT_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

# Whole sign-off from a clean checkout: release 1.0's layout to GDS and our
# own checks on it, then the 1.1 ECO on that database with the same checks,
# and every check of the sign-off command for both. The two sign-off runs go
# side by side.
.PHONY: signoff signoff-base signoff-revision
signoff: final
	$(MAKE) check-floorplan check-flow checks CHECK_STAGE=6_final
	$(MAKE) reset-x-netlist RESET_NETLIST=build/checks/netlist/layout_6_final.v
	$(MAKE) -j 2 signoff-base signoff-revision

signoff-base:
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/acq_engine

signoff-revision:
	$(MAKE) eco-synth
	$(MAKE) eco
	$(MAKE) eco-checks
	$(MAKE) signoff-eco

# Sign-off of the routed layout's placement, SRAMs, supplies and wiring
.PHONY: layout-checks
layout-checks: $(LAYOUT_FINAL)/acq_engine.def
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing -j 4 --out build/signoff/layout

# Function checks of the sign-off command, coverage included since RTL freeze
.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j 4 --out build/signoff/function

.PHONY: mutants
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 4 --out build/signoff/mutants

# Read-back checks of the hand-off views, each also on a bad input
.PHONY: view-checks
view-checks: check-abstract check-abstract-fault check-sdc-views check-sdc-views-fault \
    check-liberty-views check-liberty-views-fault

# Layout pictures of the placed and the routed design
.PHONY: picture
picture: $(LAYOUT_RESULTS)/3_place.def $(LAYOUT_FINAL)/acq_engine.def
	python3 scripts/layout_picture.py $(LAYOUT_RESULTS)/3_place.def build/acq_engine/place.png
	python3 scripts/layout_picture.py $(LAYOUT_FINAL)/acq_engine.def build/acq_engine/final.png

.PHONY: clean
clean:
	rm -rf build/acq_engine build/sim build/signoff build/checks

# Router DRC, overflow and slack in the flow's final reports
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/acq_engine/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/acq_engine/base
.PHONY: check-flow check-flow-fault
check-flow: $(LAYOUT_RESULTS)/6_final.odb
	python3 scripts/check_flow_report.py $(LAYOUT_REPORTS) $(LAYOUT_LOGS)

# The same check on reports with one DRC marker, a failing setup path, a
# slew violation and one track of overflow
check-flow-fault: $(LAYOUT_RESULTS)/6_final.odb
	rm -rf build/checks/flow-fault && mkdir -p build/checks/flow-fault
	cp $(LAYOUT_REPORTS)/5_route_drc.rpt $(LAYOUT_REPORTS)/6_corners.rpt $(LAYOUT_LOGS)/5_1_grt.log build/checks/flow-fault/
	printf '  violation type: Short\n    srcs: net_a net_b\n' >> build/checks/flow-fault/5_route_drc.rpt
	sed -i '0,/(MET)/s/ \([0-9.]*\) (MET)/ -\1 (VIOLATED)/' build/checks/flow-fault/6_corners.rpt
	printf '\nmax slew\n\nPin Limit Slew Slack\nu_regs.pin/A 320.00 417.27 -97.27 (VIOLATED)\n' >> build/checks/flow-fault/6_corners.rpt
	printf 'Final congestion report:\nTotal 100 90 90.00%%  1 / 0 / 1\n' >> build/checks/flow-fault/5_1_grt.log
	! python3 scripts/check_flow_report.py build/checks/flow-fault build/checks/flow-fault
