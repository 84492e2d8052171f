# acq_engine: RTL to placed layout, bench and checks

export FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash

# Part
# PART=112 is the layout of releases 1.0 and 1.1. PART=128 is the derivative
# at 128 correlators (release 2.0): the RTL of revision 1.1 with the
# correlator count as its default, on its own outline, in its own build
# folder. PART=1600 is the 1.6 GHz grade of that part (release 3.0): 2.0's
# RTL with the grade's own patch, at 625 ps, on 2.0's outline and pins.
PART ?= 112
PART_SDC        := constraints/acq_engine.func.sdc
ifeq ($(PART),112)
PART_BUILD      := build/acq_engine
PART_DESIGN     := design.json
LAYOUT_CONFIG   := layout/config.mk
CHECKS_DIR      := build/checks
SIM_DIR         ?= build/sim
SIGNOFF_CONFIG  := signoff/acq_engine.toml
SIGNOFF_OUT     := build/signoff/acq_engine
REPORTS_DIR     := build/reports
RELEASE         ?= 1.1
RELEASE_VARIANTS := 1.0:base 1.1:eco
else ifeq ($(PART),128)
PART_BUILD      := build/acq_engine_128
PART_DESIGN     := part128/design.json
NUM_CORRELATORS := 128
LAYOUT_CONFIG   := layout/config_128.mk
CHECKS_DIR      := $(PART_BUILD)/checks
SIM_DIR         ?= $(PART_BUILD)/sim
SIGNOFF_CONFIG  := signoff/acq_engine_128.toml
SIGNOFF_OUT     := build/signoff/acq_engine_128
REPORTS_DIR     := $(PART_BUILD)/reports
RELEASE         ?= 2.0
RELEASE_VARIANTS := 2.0:base
else ifeq ($(PART),1600)
PART_BUILD      := build/acq_engine_128_1600
PART_DESIGN     := part1600/design.json
PART_SDC        := constraints/acq_engine_1600.func.sdc
NUM_CORRELATORS := 128
LAYOUT_CONFIG   := layout/config_1600.mk
CHECKS_DIR      := $(PART_BUILD)/checks
SIM_DIR         ?= $(PART_BUILD)/sim
SIGNOFF_CONFIG  := signoff/acq_engine_128_1600.toml
SIGNOFF_OUT     := build/signoff/acq_engine_128_1600
REPORTS_DIR     := $(PART_BUILD)/reports
RELEASE         ?= 3.0
RELEASE_VARIANTS := 3.0:base
else
$(error PART=$(PART) is none of 112, 128 and 1600)
endif

# Sources of the 128-correlator part
# Revision 1.1's patched copy with the part's own patch on top, rebuilt only
# when its content changes.
PART_SRC := build/acq_engine_128/src
PART_FILES := $(shell python3 -c 'import json; d = json.load(open("part128/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
$(PART_FILES): $(PART_SRC)/stamp ;

$(PART_SRC)/stamp: part128/rtl.patch FORCE
	@$(MAKE) --no-print-directory eco-sources
	@mkdir -p build/acq_engine_128
	@next=$$(mktemp -d $(CURDIR)/build/acq_engine_128/next.XXXXXX) && \
	cp -r build/eco/src $$next/src && rm $$next/src/stamp && \
	cd $$next/src && patch -p1 --no-backup-if-mismatch < $(CURDIR)/part128/rtl.patch > /dev/null && \
	find . -type f ! -name stamp | sort | xargs md5sum > stamp && cd $(CURDIR) && \
	if cmp -s $$next/src/stamp $@; then rm -rf $$next; \
	else rm -rf $(PART_SRC) && mv $$next/src $(PART_SRC) && rm -rf $$next && echo "part sources in $(PART_SRC)"; fi

# Sources of the 1.6 GHz grade
# The 128-correlator part's patched copy with the grade's patch on top.
GRADE_SRC := build/acq_engine_128_1600/src
GRADE_FILES := $(shell python3 -c 'import json; d = json.load(open("part1600/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
$(GRADE_FILES): $(GRADE_SRC)/stamp ;

$(GRADE_SRC)/stamp: part1600/rtl.patch $(PART_SRC)/stamp FORCE
	@mkdir -p build/acq_engine_128_1600
	@next=$$(mktemp -d $(CURDIR)/build/acq_engine_128_1600/next.XXXXXX) && \
	cp -r $(PART_SRC) $$next/src && rm $$next/src/stamp && \
	cd $$next/src && patch -p1 --no-backup-if-mismatch < $(CURDIR)/part1600/rtl.patch > /dev/null && \
	find . -type f ! -name stamp | sort | xargs md5sum > stamp && cd $(CURDIR) && \
	if cmp -s $$next/src/stamp $@; then rm -rf $$next; \
	else rm -rf $(GRADE_SRC) && mv $$next/src $(GRADE_SRC) && rm -rf $$next && echo "grade sources in $(GRADE_SRC)"; fi

.PHONY: part-sources grade-sources
part-sources: $(PART_SRC)/stamp
grade-sources: $(GRADE_SRC)/stamp

# Every layout, its checks, picture and views: releases 1.0 and 1.1, the
# 128-correlator part, then its 1.6 GHz grade
.PHONY: all
all:
	$(MAKE) -j1 PART=112 final check-floorplan check-flow picture eco views
	$(MAKE) -j1 PART=128 final check-floorplan check-flow picture views
	$(MAKE) -j1 PART=1600 final check-floorplan check-flow picture views

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/checks.mk
include tools/views_timing.mk
include tools/views_abstract.mk
include tools/report_classes.mk
include tools/eco.mk

# Sign-off of the constraints and taps on the placed design
.PHONY: early
early: $(LAYOUT_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)-early

# Whole sign-off from a clean checkout
# Release 1.0's layout and our own checks on it come first. Then four chains
# run, at most three at a time, each sign-off run at SIGNOFF_JOBS jobs:
# release 1.0's sign-off, the 1.1 ECO on 1.0's database with its checks and
# sign-off, the 128-correlator part's layout, checks and sign-off, and those
# of its 1.6 GHz grade. Release 1.0's chain, the one without a layout step,
# goes last. Flow calls run one at a time within a chain, since the flow's
# final report and GDS merge race under make -j. The patched sources are
# made first, so that the chains find them as they are. Memory decides the
# counts: each sign-off run's own process held about 7 GB besides its jobs.
# Three chains at five jobs peaked at 46.8 GB used of 47 GB and at four jobs
# at 35.8 GB (run 10); four chains at three jobs peaked at 44.5 GB once and
# were killed by the out-of-memory handler the next time (run 16). So three
# chains run at four jobs; lower CHAIN_JOBS on a smaller machine.
# SIGNOFF_FLAGS passes options to every sign-off run, such as --record to
# write each configuration's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
CHAIN_JOBS ?= 4
CHAINS ?= 3
.PHONY: signoff part-checks signoff-base signoff-revision signoff-derivative signoff-grade
signoff:
	$(MAKE) -j1 PART=128 part-sources
	$(MAKE) -j1 PART=1600 grade-sources
	$(MAKE) -j1 PART=112 final
	$(MAKE) -j1 PART=112 part-checks
	$(MAKE) -j $(CHAINS) PART=112 SIGNOFF_JOBS=$(CHAIN_JOBS) signoff-revision signoff-derivative signoff-grade signoff-base

part-checks:
	$(MAKE) check-floorplan check-flow checks CHECK_STAGE=6_final
	$(MAKE) reset-x-netlist RESET_NETLIST=$(CHECKS_DIR)/netlist/layout_6_final.v

signoff-base:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)

signoff-revision:
	$(MAKE) -j1 eco-synth
	$(MAKE) -j1 eco
	$(MAKE) -j1 eco-checks
	$(MAKE) signoff-eco

signoff-derivative:
	$(MAKE) -j1 PART=128 final
	$(MAKE) -j1 PART=128 part-checks
	$(MAKE) PART=128 signoff-base

signoff-grade:
	$(MAKE) -j1 PART=1600 final
	$(MAKE) -j1 PART=1600 part-checks
	$(MAKE) PART=1600 signoff-base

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

# Read-back checks of the hand-off views, each also on a bad input. The
# grade's abstract must also take 2.0's place (drop-in).
.PHONY: view-checks
view-checks: check-abstract check-abstract-fault check-sdc-views check-sdc-views-fault \
    check-liberty-views check-liberty-views-fault $(if $(filter 1600,$(PART)),check-drop-in check-drop-in-fault)

# Outline and pins of the grade's abstract against 2.0's, which
# make PART=128 views writes; the fault moves one pin by one M4 track.
DROP_IN_REFERENCE := build/acq_engine_128/views/2.0/acq_engine.lef
.PHONY: check-drop-in check-drop-in-fault
check-drop-in: $(VIEWS)/acq_engine.lef
	python3 scripts/check_drop_in.py $< $(DROP_IN_REFERENCE)

check-drop-in-fault: $(VIEWS)/acq_engine.lef
	@mkdir -p $(CHECKS_DIR)/drop-in
	awk '/^  PIN reg_ack$$/ { pin = 1 } pin && /RECT/ && !moved { $$3 += 0.048; $$5 += 0.048; moved = 1 } { print }' \
	    $< > $(CHECKS_DIR)/drop-in/moved_pin.lef
	! python3 scripts/check_drop_in.py $(CHECKS_DIR)/drop-in/moved_pin.lef $(DROP_IN_REFERENCE)

# Pin list of release 2.0, which the grade places (layout/pins_128.csv)
.PHONY: pin-list
pin-list: build/acq_engine_128/final/acq_engine.def
	python3 scripts/write_pin_list.py $< layout/pins_128.csv

# Layout pictures of the placed and the routed design
.PHONY: picture
picture: $(LAYOUT_RESULTS)/3_place.def $(LAYOUT_FINAL)/acq_engine.def
	python3 scripts/layout_picture.py $(LAYOUT_RESULTS)/3_place.def $(PART_BUILD)/place.png
	python3 scripts/layout_picture.py $(LAYOUT_FINAL)/acq_engine.def $(PART_BUILD)/final.png

.PHONY: clean
clean:
	rm -rf build/acq_engine build/acq_engine_128 build/acq_engine_128_1600 build/sim build/signoff build/checks

# Router DRC, overflow and slack in the flow's final reports
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/acq_engine/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/acq_engine/base
.PHONY: check-flow check-flow-fault
check-flow: $(LAYOUT_RESULTS)/6_final.odb
	python3 scripts/check_flow_report.py $(LAYOUT_REPORTS) $(LAYOUT_LOGS)

# The same check on reports with one DRC marker, a failing setup path, a
# slew violation and one track of overflow
check-flow-fault: $(LAYOUT_RESULTS)/6_final.odb
	rm -rf $(CHECKS_DIR)/flow-fault && mkdir -p $(CHECKS_DIR)/flow-fault
	cp $(LAYOUT_REPORTS)/5_route_drc.rpt $(LAYOUT_REPORTS)/6_corners.rpt $(LAYOUT_LOGS)/5_1_grt.log $(CHECKS_DIR)/flow-fault/
	printf '  violation type: Short\n    srcs: net_a net_b\n' >> $(CHECKS_DIR)/flow-fault/5_route_drc.rpt
	sed -i '0,/(MET)/s/ \([0-9.]*\) (MET)/ -\1 (VIOLATED)/' $(CHECKS_DIR)/flow-fault/6_corners.rpt
	printf '\nmax slew\n\nPin Limit Slew Slack\nu_regs.pin/A 320.00 417.27 -97.27 (VIOLATED)\n' >> $(CHECKS_DIR)/flow-fault/6_corners.rpt
	printf 'Final congestion report:\nTotal 100 90 90.00%%  1 / 0 / 1\n' >> $(CHECKS_DIR)/flow-fault/5_1_grt.log
	! python3 scripts/check_flow_report.py $(CHECKS_DIR)/flow-fault $(CHECKS_DIR)/flow-fault
