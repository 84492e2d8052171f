# Layout with laypnr in OpenROAD-flow-scripts, included by the top Makefile

PNR_THREADS ?= 4
LAYOUT_WORK := $(PART_BUILD)/layout
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/acq_engine/base

# The platform sets its own don't-use list, which bars every scan flop and
# clock gate; only a command-line value replaces it. Scan flops must be
# sizable by repair, so only the fractional sizes and the flops without a
# scan twin stay barred.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) WORK_HOME=$(CURDIR)/$(LAYOUT_WORK) \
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
	@cmp -s $(PART_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc || cp $(PART_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts grt route finish
floorplan place cts grt route finish: layout-input
	$(FLOW) $@

# DEF of a stage, for the sign-off command and pictures
$(LAYOUT_RESULTS)/%.def: $(LAYOUT_RESULTS)/%.odb
	echo "read_db $<; write_def $@" > $(LAYOUT_WORK)/write_def_$*.tcl
	laypnr -exit $(LAYOUT_WORK)/write_def_$*.tcl > $(LAYOUT_WORK)/write_def_$*.log 2>&1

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
	@mkdir -p $(REPORTS_DIR)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl STAGE=$* REPORT_FILE=$(CURDIR)/$(REPORTS_DIR)/$*.timing.txt > $(REPORTS_DIR)/$*.timing.log 2>&1 || { tail $(REPORTS_DIR)/$*.timing.log; exit 1; }
	@head -3 $(REPORTS_DIR)/$*.timing.txt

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
LAYOUT_FINAL ?= $(PART_BUILD)/final
.PHONY: final
final: finish
	@mkdir -p $(LAYOUT_FINAL)
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_FINAL)/acq_engine.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_FINAL)/acq_engine.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_FINAL)/acq_engine.v

# Hand-off views of a release's routed design, each release in a folder of
# its own: make views RELEASE=1.0, or make views PART=128 for release 2.0.
# Release 1.1 is the metal-only ECO of 1.0.
VIEW_VARIANT := $(patsubst $(RELEASE):%,%,$(filter $(RELEASE):%,$(RELEASE_VARIANTS)))
ifeq ($(VIEW_VARIANT),)
$(error RELEASE=$(RELEASE) is none of the releases $(foreach entry,$(RELEASE_VARIANTS),$(firstword $(subst :, ,$(entry)))))
endif
VIEW_RESULTS := $(LAYOUT_WORK)/results/asap7/acq_engine/$(VIEW_VARIANT)
VIEWS := $(PART_BUILD)/views/$(RELEASE)
VIEWS_WORK := $(VIEWS)/work
VIEW_LIBERTY := $(VIEWS)/acq_engine_ss.lib $(VIEWS)/acq_engine_ff.lib
VIEW_FILES := $(addprefix $(VIEWS)/acq_engine.,gds lef v spef func.sdc shift.sdc) $(VIEW_LIBERTY)
VIEW_FILES += $(VIEWS)/acq_engine.pins.csv

# The two sessions run one after the other, at PNR_THREADS each.
.PHONY: views
.NOTPARALLEL: views
views: $(VIEW_FILES)
	$(file >$(VIEWS_WORK)/liberty_ports.tcl,$(value LIBERTY_PORT_CHECK))
	$(file >$(VIEWS_WORK)/lef_ports.tcl,$(value LEF_PORT_CHECK))
	@for liberty in $(VIEW_LIBERTY); do \
	  log=$(VIEWS_WORK)/$$(basename $$liberty .lib).check.log; \
	  VIEW_LIBERTY=$$liberty VIEW_PORTS=$(VIEWS_WORK)/acq_engine.ports \
	    sta -no_splash -exit $(VIEWS_WORK)/liberty_ports.tcl > $$log 2>&1 || { tail $$log; exit 1; }; \
	  tail -1 $$log; \
	done
	@VIEW_LEF=$(VIEWS)/acq_engine.lef VIEW_PORTS=$(VIEWS_WORK)/acq_engine.ports \
	  TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  openroad -no_splash -no_init -exit $(VIEWS_WORK)/lef_ports.tcl > $(VIEWS_WORK)/lef.check.log 2>&1 \
	  || { tail $(VIEWS_WORK)/lef.check.log; exit 1; }
	@tail -1 $(VIEWS_WORK)/lef.check.log

# The views only read a release's routed database and never run its layout,
# so a missing database stops them. The views follow the database through a
# stamp of its files' sizes and dates.
RELEASE_DATABASE := $(addprefix $(VIEW_RESULTS)/6_final.,odb spef v gds)
RELEASE_STAMP := $(VIEWS_WORK)/database.stamp
$(RELEASE_STAMP): FORCE
	@for file in $(RELEASE_DATABASE); do \
	  [ -f $$file ] || { echo "release $(RELEASE): no routed database $$file (flow variant $(VIEW_VARIANT) not finished)" >&2; exit 1; }; \
	done
	@mkdir -p $(@D)
	@stat -c '%n %s %Y' $(RELEASE_DATABASE) | cmp -s - $@ || stat -c '%n %s %Y' $(RELEASE_DATABASE) > $@

$(addprefix $(VIEWS)/acq_engine.,gds v spef): $(VIEWS)/acq_engine.%: $(RELEASE_STAMP)
	cp $(VIEW_RESULTS)/6_final.$* $@

# The SDC views are written with every value resolved (views_timing.mk).

# write_timing_model counts an input's driving cell into each of its arcs,
# the clock port's into every arc, so the models are written without them.
$(VIEWS_WORK)/acq_engine.func.sdc: $(PART_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# One session a corner: with both corners loaded, the fast model takes the
# slow clock-to-output. The slow session also writes the abstract (with the
# writer's own full-box one kept as acq_engine.box.lef) and the port list
# that the checks compare against.
VIEW_SESSION = $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl VIEW_CORNER=$(VIEW_CORNER) \
    VIEW_ODB=$(CURDIR)/$(VIEW_RESULTS)/6_final.odb VIEW_SPEF=$(CURDIR)/$(VIEW_RESULTS)/6_final.spef \
    VIEW_DIR=$(CURDIR)/$(VIEWS) VIEW_SDC=$(CURDIR)/$(VIEWS_WORK)/acq_engine.func.sdc \
    VIEW_TIMER=$(CURDIR)/$(VIEWS_WORK)/timer.tcl VIEW_PORTS=$(CURDIR)/$(VIEWS_WORK)/acq_engine.ports \
    LOG_DIR=$(CURDIR)/$(VIEWS_WORK) RUN_LOG_NAME_STEM=write_views_$(VIEW_CORNER) > /dev/null \
    || { tail $(VIEWS_WORK)/write_views_$(VIEW_CORNER).log; exit 1; }
VIEW_INPUTS := $(RELEASE_STAMP) $(VIEWS_WORK)/acq_engine.func.sdc $(VIEWS_WORK)/timer.tcl \
    scripts/write_views.tcl

# laypnr times the inputs of a gate that carry one signal (an AO332x1 with
# B2 and B3 on one net) as switching together, and the sign-off timer one by
# one. With joint inputs the models were up to 22 ps off sta on such paths,
# so they are written the sign-off way.
VIEW_TIMER_SETTINGS := set_joint_inputs 0
$(VIEWS_WORK)/timer.tcl: FORCE
	@mkdir -p $(@D)
	@echo '$(VIEW_TIMER_SETTINGS)' | cmp -s - $@ || echo '$(VIEW_TIMER_SETTINGS)' > $@

# write_timing_model also takes a gate input on an output port's net for one
# that may switch at any time, and slows the gate for it. s_axis_tready and
# reg_ack are read inside the block too, so the setup of s_axis_tvalid,
# reg_req and reg_we stays up to 22 ps pessimistic. We found no setting that
# turns this off.

$(VIEWS)/acq_engine_ss.lib $(VIEWS)/acq_engine.lef $(VIEWS_WORK)/acq_engine.box.lef $(VIEWS_WORK)/acq_engine.ports: VIEW_CORNER = slow
$(VIEWS)/acq_engine_ss.lib $(VIEWS)/acq_engine.lef $(VIEWS_WORK)/acq_engine.box.lef $(VIEWS_WORK)/acq_engine.ports &: $(VIEW_INPUTS)
	$(VIEW_SESSION)

$(VIEWS)/acq_engine_ff.lib: VIEW_CORNER = fast
$(VIEWS)/acq_engine_ff.lib: $(VIEW_INPUTS)
	$(VIEW_SESSION)

# Read-back checks: every port of the layout, with its direction, in the
# models (sta) and in the abstract (openroad)
define LIBERTY_PORT_CHECK
read_liberty $::env(VIEW_LIBERTY)
set channel [open $::env(VIEW_PORTS)]
set ports [split [string trim [read $channel]] \n]
close $channel

set faults 0
foreach port $ports {
  lassign $port name direction
  set pin [get_lib_pins -quiet */acq_engine/$name]
  if { [llength $pin] != 1 || [get_property $pin direction] ne $direction } {
    puts "$name: no $direction pin"
    incr faults
  }
}
set bits 0
foreach pin [get_lib_pins */acq_engine/*] {
  if { ![$pin is_bus] } {
    incr bits
  }
}
puts "[file tail $::env(VIEW_LIBERTY)]: $bits pins for [llength $ports] ports, $faults missing or turned"
exit [expr { $faults > 0 || $bits != [llength $ports] }]
endef

define LEF_PORT_CHECK
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster acq_engine]
set channel [open $::env(VIEW_PORTS)]
set ports [split [string trim [read $channel]] \n]
close $channel

set faults 0
foreach port $ports {
  lassign $port name direction
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" || [string tolower [$mterm getIoType]] ne $direction || [llength [$mterm getMPins]] == 0 } {
    puts "$name: no $direction pin"
    incr faults
  }
}
set signals 0
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    incr signals
  }
}
set size [format "%.3f x %.3f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
puts "acq_engine.lef: $size, $signals pins for [llength $ports] ports, $faults missing or turned"
exit [expr { $faults > 0 || $signals != [llength $ports] }]
endef
