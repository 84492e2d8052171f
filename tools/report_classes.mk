# Worst endpoints by class, included by the top Makefile after pnr.mk

CLASSES_CORNERS ?= slow fast

# Setup at SS and hold at FF, each corner in a session of its own:
# make classes-6_final
classes-%: $(LAYOUT_RESULTS)/%.odb
	@mkdir -p $(REPORTS_DIR)
	@for corner in $(CLASSES_CORNERS); do \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/report_endpoint_classes.tcl STAGE=$* CLASSES_CORNER=$$corner \
	    REPORT_FILE=$(CURDIR)/$(REPORTS_DIR)/$*.classes.$$corner.txt RUN_LOG_NAME_STEM=classes_$$corner \
	    > $(REPORTS_DIR)/$*.classes.$$corner.log 2>&1 \
	    || { tail $(REPORTS_DIR)/$*.classes.$$corner.log; exit 1; }; \
	  grep '^classes:' $(REPORTS_DIR)/$*.classes.$$corner.log; \
	done
