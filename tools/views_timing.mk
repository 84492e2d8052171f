# SDC views of the routed design, and checks of the SDC and Liberty views
# against the layout, included by the top Makefile after checks.mk

TIMING_THREADS ?= 4
VIEW_CHECKS := $(CHECKS_DIR)/views/$(RELEASE)

# Liberty files of a corner as the flow resolves them, the SRAMs included
FLOW_LIBRARIES = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/layout/config.mk print-$(1) print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p')
SLOW_LIBS = $(call FLOW_LIBRARIES,WC_NLDM_LIB_FILES)
FAST_LIBS = $(call FLOW_LIBRARIES,BC_NLDM_LIB_FILES)

# SDC views
# The project's constraints, read on the routed design with both corners
# loaded and written out with every value resolved. The functional ones are
# the part's own (the grade's at 625 ps).
MODE_SDC_func := $(PART_SDC)
MODE_SDC_shift := constraints/acq_engine.shift.sdc

$(VIEWS)/acq_engine.func.sdc: $(MODE_SDC_func)
$(VIEWS)/acq_engine.shift.sdc: $(MODE_SDC_shift)
$(VIEWS)/acq_engine.%.sdc: scripts/write_sdc_view.tcl $(RELEASE_STAMP)
	VIEW_SLOW_LIBS="$(SLOW_LIBS)" VIEW_FAST_LIBS="$(FAST_LIBS)" \
	  VIEW_NETLIST=$(VIEW_RESULTS)/6_final.v VIEW_SPEF=$(VIEW_RESULTS)/6_final.spef \
	  VIEW_CONSTRAINTS=$(MODE_SDC_$*) VIEW_SDC=$@ \
	  sta -threads $(TIMING_THREADS) -no_splash -exit scripts/write_sdc_view.tcl \
	  > $(VIEWS_WORK)/sdc_view_$*.log 2>&1 || { tail $(VIEWS_WORK)/sdc_view_$*.log; exit 1; }
	@tail -1 $(VIEWS_WORK)/sdc_view_$*.log

.PHONY: sdc-views
sdc-views: $(VIEWS)/acq_engine.func.sdc $(VIEWS)/acq_engine.shift.sdc

# SDC view check
# Worst slack by port group of the hand-off netlist and SPEF, under a mode's
# own constraints and under its view, one corner a session. With several
# corners loaded the fast corner is timed with slow delays.
SDC_CHECK = $(VIEW_CHECKS)/sdc
SDC_FAULT = $(VIEW_CHECKS)/sdc-fault

# Arguments: result folder, mode, corner, project or view, constraints file
define SDC_SESSION
$(1)/$(2).$(3).$(4).slack: $(5) $(VIEWS)/acq_engine.v $(VIEWS)/acq_engine.spef scripts/check_sdc_views.tcl
	@mkdir -p $$(@D)
	CHECK_LIBS="$$($(if $(filter slow,$(3)),SLOW,FAST)_LIBS)" CHECK_NETLIST=$(VIEWS)/acq_engine.v \
	  CHECK_SPEF=$(VIEWS)/acq_engine.spef CHECK_SDC=$(5) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
	  CHECK_SOURCE=$(4) CHECK_OUT=$$@.tmp \
	  sta -threads $(TIMING_THREADS) -no_splash -exit scripts/check_sdc_views.tcl > $$(@:.slack=.log) 2>&1 \
	  || { tail $$(@:.slack=.log); exit 1; }
	mv $$@.tmp $$@
endef

SDC_RESULTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach source,project view,\
    $(SDC_CHECK)/$(mode).$(corner).$(source).slack)))
$(foreach mode,func shift,$(foreach corner,slow fast,\
    $(eval $(call SDC_SESSION,$(SDC_CHECK),$(mode),$(corner),project,$(MODE_SDC_$(mode))))\
    $(eval $(call SDC_SESSION,$(SDC_CHECK),$(mode),$(corner),view,$(VIEWS)/acq_engine.$(mode).sdc))))

.PHONY: check-sdc-views check-sdc-views-fault
check-sdc-views: $(SDC_RESULTS)
	python3 scripts/check_sdc_views.py $^ | tee $(SDC_CHECK)/report.txt; exit $${PIPESTATUS[0]}

# The same check with one port delay of the functional view moved by 5 ps
$(SDC_FAULT)/acq_engine.func.sdc: $(VIEWS)/acq_engine.func.sdc
	@mkdir -p $(@D)
	sed '0,/-max 270 /s/-max 270 /-max 275 /' $< > $@
	! cmp -s $< $@

$(foreach corner,slow fast,\
    $(eval $(call SDC_SESSION,$(SDC_FAULT),func,$(corner),view,$(SDC_FAULT)/acq_engine.func.sdc)))

check-sdc-views-fault: $(filter-out $(SDC_CHECK)/func.%.view.slack,$(SDC_RESULTS)) \
    $(SDC_FAULT)/func.slow.view.slack $(SDC_FAULT)/func.fast.view.slack
	! python3 scripts/check_sdc_views.py $^ > $(SDC_FAULT)/report.txt
	grep FAIL $(SDC_FAULT)/report.txt
	grep -q -E '^func +slow +stream_inputs .*FAIL' $(SDC_FAULT)/report.txt
	grep -q -E '^func +fast +stream_inputs .*FAIL' $(SDC_FAULT)/report.txt

# Liberty view check
# The routed design and each model, timed under the constraints that the
# models were written with: setup and hold at the inputs, clock to output.
LIBERTY_CHECK = $(VIEW_CHECKS)/liberty
LIBERTY_FAULT = $(VIEW_CHECKS)/liberty-fault

# Arguments: result folder, corner, routed or model, model file
define LIBERTY_SESSION
$(1)/$(2).$(3).figures: $(VIEWS)/acq_engine.v $(VIEWS)/acq_engine.spef $(VIEWS_WORK)/acq_engine.func.sdc \
    scripts/check_liberty_views.tcl $(4)
	@mkdir -p $$(@D)
	CHECK_LIBS="$$($(if $(filter slow,$(2)),SLOW,FAST)_LIBS)" CHECK_NETLIST=$(VIEWS)/acq_engine.v \
	  CHECK_SPEF=$(VIEWS)/acq_engine.spef CHECK_SDC=$(VIEWS_WORK)/acq_engine.func.sdc \
	  CHECK_MODEL=$(4) CHECK_WRAPPER=$$(@:.figures=.v) CHECK_ROLE=$(3) CHECK_CORNER=$(2) CHECK_OUT=$$@.tmp \
	  sta -threads $(TIMING_THREADS) -no_splash -exit scripts/check_liberty_views.tcl > $$(@:.figures=.log) 2>&1 \
	  || { tail $$(@:.figures=.log); exit 1; }
	mv $$@.tmp $$@
endef

LIBERTY_RESULTS := $(foreach corner,slow fast,$(foreach role,routed model,$(LIBERTY_CHECK)/$(corner).$(role).figures))
$(eval $(call LIBERTY_SESSION,$(LIBERTY_CHECK),slow,routed,))
$(eval $(call LIBERTY_SESSION,$(LIBERTY_CHECK),fast,routed,))
$(eval $(call LIBERTY_SESSION,$(LIBERTY_CHECK),slow,model,$(VIEWS)/acq_engine_ss.lib))
$(eval $(call LIBERTY_SESSION,$(LIBERTY_CHECK),fast,model,$(VIEWS)/acq_engine_ff.lib))

.PHONY: check-liberty-views check-liberty-views-fault
check-liberty-views: $(LIBERTY_RESULTS)
	python3 scripts/check_liberty_views.py $^ | tee $(LIBERTY_CHECK)/report.txt; exit $${PIPESTATUS[0]}

# The same check on an SS model whose setups of the reset pins, for a rising
# input, are 5 ps smaller at every point of their tables, so the model is
# optimistic: reg_rst_n's to reg_clk (a setup check) and to clk (under the
# crossing's bound), and rst_n's to reg_clk (under the crossing's bound).
LIBERTY_FAULT_TABLE = perl -0pe 's{(pin\("$(1)"\) \{.*?related_pin : "$(2)";\s*timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\()([^)]*)}{my ($$head, $$table) = ($$1, $$2); $$head . ($$table =~ s/-?[\d.]+/$$& - 5/ger)}se'
$(LIBERTY_FAULT)/acq_engine_ss.lib: $(VIEWS)/acq_engine_ss.lib
	@mkdir -p $(@D)
	$(call LIBERTY_FAULT_TABLE,reg_rst_n,reg_clk) $< > $@.reg_clk
	! cmp -s $< $@.reg_clk
	$(call LIBERTY_FAULT_TABLE,reg_rst_n,clk) $@.reg_clk > $@.clk
	! cmp -s $@.reg_clk $@.clk
	$(call LIBERTY_FAULT_TABLE,rst_n,reg_clk) $@.clk > $@
	! cmp -s $@.clk $@

$(eval $(call LIBERTY_SESSION,$(LIBERTY_FAULT),slow,model,$(LIBERTY_FAULT)/acq_engine_ss.lib))

check-liberty-views-fault: $(filter-out $(LIBERTY_CHECK)/slow.model.figures,$(LIBERTY_RESULTS)) \
    $(LIBERTY_FAULT)/slow.model.figures
	! python3 scripts/check_liberty_views.py $^ > $(LIBERTY_FAULT)/report.txt
	grep FAIL $(LIBERTY_FAULT)/report.txt
	grep -q -E '^slow +reg_rst_n +setup .*FAIL' $(LIBERTY_FAULT)/report.txt
	grep -q -E '^slow +reg_rst_n +maxdelay .*FAIL' $(LIBERTY_FAULT)/report.txt
	grep -q -E '^slow +rst_n +maxdelay .*FAIL' $(LIBERTY_FAULT)/report.txt
