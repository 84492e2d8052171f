# acq_engine: RTL to placed layout, bench and checks

export FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash

.PHONY: all
all: place check-floorplan early picture

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/checks.mk

SIGNOFF_CONFIG := signoff/acq_engine.toml

# Sign-off of the constraints and taps on the placed design
.PHONY: early
early: $(LAYOUT_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

# Function checks of the sign-off command
.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function

.PHONY: mutants
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 4 --out build/signoff/mutants

# Layout picture of the placed design
.PHONY: picture
picture: $(LAYOUT_RESULTS)/3_place.def
	python3 scripts/layout_picture.py $< build/acq_engine/place.png

.PHONY: clean
clean:
	rm -rf build/acq_engine build/sim build/signoff build/checks
