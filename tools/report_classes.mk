# Worst endpoints by class, included by the top Makefile after pnr.mk

CLASSES_CORNERS ?= slow fast

# Setup at SS and hold at FF, each corner in a session of its own:
# make classes-6_final
classes-%: $(LAYOUT_RESULTS)/%.odb
	@mkdir -p build/reports
	@for corner in $(CLASSES_CORNERS); do \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/report_endpoint_classes.tcl STAGE=$* CLASSES_CORNER=$$corner \
	    REPORT_FILE=$(CURDIR)/build/reports/$*.classes.$$corner.txt RUN_LOG_NAME_STEM=classes_$$corner \
	    > build/reports/$*.classes.$$corner.log 2>&1 \
	    || { tail build/reports/$*.classes.$$corner.log; exit 1; }; \
	  grep '^classes:' build/reports/$*.classes.$$corner.log; \
	done
