# Pin order and abstract read-back of the hand-off views, included by the top Makefile after checks.mk

# Pin order along the die edges, from a DEF of the release's own database
$(VIEWS_WORK)/acq_engine.def: $(RELEASE_STAMP)
	echo "read_db $(VIEW_RESULTS)/6_final.odb; write_def $@" > $(VIEWS_WORK)/write_def.tcl
	laypnr -exit $(VIEWS_WORK)/write_def.tcl > $(VIEWS_WORK)/write_def.log 2>&1 || { tail $(VIEWS_WORK)/write_def.log; exit 1; }

$(VIEWS)/acq_engine.pins.csv: $(VIEWS_WORK)/acq_engine.def scripts/write_pin_order.py
	@mkdir -p $(@D)
	python3 scripts/write_pin_order.py $< $@

# The abstract against the outline of the layout settings, or of the
# settings that they include (the grade takes 2.0's), with a stand-in of the
# capture memory in the notch
ABSTRACT_CONFIGS := $(LAYOUT_CONFIG) $(addprefix layout/,$(shell sed -n 's/^include.*config/config/p' $(LAYOUT_CONFIG)))
ABSTRACT_OUTLINE := $(shell for config in $(ABSTRACT_CONFIGS); do sed -n 's/^export DIE_AREA *= *//p' $$config; done | head -1)
ABSTRACT_CHECK_DIR := $(VIEWS_WORK)/abstract_check
ABSTRACT_CHECK = TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef OUTLINE="$(ABSTRACT_OUTLINE)" \
    STAND_IN_LEF=$(ABSTRACT_CHECK_DIR)/capture_memory_stand_in.lef \
    openroad -no_splash -no_init -exit scripts/check_abstract.tcl

.PHONY: check-abstract check-abstract-fault
check-abstract: $(VIEWS)/acq_engine.lef
	@mkdir -p $(ABSTRACT_CHECK_DIR)
	@ABSTRACT_LEF=$< $(ABSTRACT_CHECK) > $(ABSTRACT_CHECK_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|abstract check)' $(ABSTRACT_CHECK_DIR)/check.log || tail $(ABSTRACT_CHECK_DIR)/check.log; \
	  [ $$status -eq 0 ] && grep -q '^abstract check: PASS' $(ABSTRACT_CHECK_DIR)/check.log

# The same check must fail on the writer's own abstract, which covers the
# whole box, and on ours with one obstruction over the whole box on M5.
check-abstract-fault: $(VIEWS)/acq_engine.lef $(VIEWS_WORK)/acq_engine.box.lef
	@mkdir -p $(ABSTRACT_CHECK_DIR)
	awk '/^  SIZE /{ width = $$2; height = $$4 } { print } /^    LAYER M5 ;/{ print "      RECT 0 0 " width " " height " ;" }' \
	  $(VIEWS)/acq_engine.lef > $(ABSTRACT_CHECK_DIR)/fault_m5.lef
	@for fault in $(VIEWS_WORK)/acq_engine.box.lef $(ABSTRACT_CHECK_DIR)/fault_m5.lef; do \
	  log=$(ABSTRACT_CHECK_DIR)/$$(basename $$fault .lef).check.log; \
	  echo "$$fault:"; \
	  ! ABSTRACT_LEF=$$fault $(ABSTRACT_CHECK) > $$log 2>&1 || { echo "check passed on $$fault"; exit 1; }; \
	  grep -E '^(FAIL|abstract check)' $$log; \
	  grep -q '^FAIL *overlap:' $$log || { echo "no overlap found in $$fault"; exit 1; }; \
	done
