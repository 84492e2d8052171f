# Equivalence of a layout stage's netlist with the RTL, included by tools/checks.mk

EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 1800
# Empty for the RTL as checked out, or a git revision whose RTL made the netlist
EQUIV_REVISION ?=

# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real folder behind build/ with its inputs one level down.
EQUIV_DIR       = $(realpath build)/$(patsubst build/%,%,$(CHECKS_DIR))/equiv/$(CHECK_NAME)
EQUIV_FAULT_DIR = $(realpath build)/$(patsubst build/%,%,$(CHECKS_DIR))/equiv/fault

NLDM_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY := $(foreach flavour,RVT LVT SLVT,\
    $(NLDM_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
    $(NLDM_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
    $(NLDM_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
    $(NLDM_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
    $(NLDM_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
    $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(NLDM_DIR)/$(macro).lib)

# Job file, reference, synthesis stages and netlist
# The stages that synthesis writes beside its netlist lead the checker from
# the reference to the netlist; without them the chip-decode and phase
# registers of the correlators and rotation found no partner.
# The reference loses scan_out, which the RTL ties low and the layout drives
# from the chains. The netlist copy loses it too, and scan_en is held low.
.PHONY: equiv-inputs
equiv-inputs: $(CHECK_ODB) $(CHECK_RTL) tools/eqcheck_job.yaml.in $(SYNTH_DIR)/stages/hints.lec
	@mkdir -p $(EQUIV_DIR)/in/rtl
	rm -rf $(EQUIV_DIR)/in/st && cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/st
	sed -e "s|@LIBERTY@|$(shell echo $(EQUIV_LIBERTY) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	    tools/eqcheck_job.yaml.in > $(EQUIV_DIR)/job.yaml
	for file in $(CHECK_RTL); do \
	    if [ -n "$(EQUIV_REVISION)" ]; then git show $(EQUIV_REVISION):$$file; else cat $$file; fi \
	        > $(EQUIV_DIR)/in/rtl/$$(basename $$file) || exit 1; \
	done
	cd $(EQUIV_DIR) && gatesyn ref --top acq_engine --remove-port scan_out \
	    --lib $(NLDM_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,--lib $(NLDM_DIR)/$(macro).lib) \
	    -o in/ref.v --findings in/ref.findings $(addprefix in/rtl/,$(notdir $(CHECK_RTL))) > in/ref.log 2>&1 \
	    || { tail in/ref.log; exit 1; }
	echo 'read_db $(CURDIR)/$(CHECK_ODB)' \
	    '; foreach bterm [[ord::get_db_block] getBTerms] { if { [string match scan_out* [$$bterm getName]] } { [$$bterm getNet] setDoNotTouch 0; odb::dbBTerm_destroy $$bterm } }' \
	    '; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(EQUIV_DIR)/in/net.v' > $(EQUIV_DIR)/write_netlist.tcl
	$(FLOW) run RUN_LOG_NAME_STEM=checks RUN_SCRIPT=$(EQUIV_DIR)/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1 \
	    || { tail $(EQUIV_DIR)/write_netlist.log; exit 1; }

# Only exit 0 passes. A real difference can also end as 2 (no answer).
.PHONY: equiv
equiv: equiv-inputs
	@cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -o 'Verdict: .*' run.log | cut -c1-160 || tail run.log; exit $$status

# One AND gate of the register port turned into an OR must be found
.PHONY: equiv-fault
equiv-fault: equiv-inputs
	@mkdir -p $(EQUIV_FAULT_DIR)/in
	cp $(EQUIV_DIR)/job.yaml $(EQUIV_FAULT_DIR)/
	cp $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_FAULT_DIR)/in/
	sed '0,/^ AND2x2_ASAP7_75t_\([A-Z]*\) \\u_regs\./s//  OR2x2_ASAP7_75t_\1 \\u_regs./' \
	    $(EQUIV_DIR)/in/net.v > $(EQUIV_FAULT_DIR)/in/net.v
	! cmp -s $(EQUIV_DIR)/in/net.v $(EQUIV_FAULT_DIR)/in/net.v
	cd $(EQUIV_FAULT_DIR) && eqcheck --config job.yaml > run.log 2>&1; test $$? -eq 1
	@grep -o 'Verdict: .*' $(EQUIV_FAULT_DIR)/run.log | cut -c1-160
