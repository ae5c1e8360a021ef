# Hand-off views of revision A, for chip integration
#
# make handoff builds the top to its published ECO database and the
# partition to its views (the stages' stamps decide what runs), writes the
# top's own timing views and LEF abstract (tapir_fbc-views), and gathers
# in build/handoff/A:
# - tapir_fbc.gds, .v, .def and .spef (the flow's extraction) from the
#   published ECO database, with the constraints by mode (func, shift) and
#   the views' constraints;
# - tapir_fbc_slow.lib, _fast.lib, _typical.lib and tapir_fbc.lef;
# - the partition's fbc_dec.gds, .lef and Liberty views, and its netlist
#   and extraction from its last ECO round;
# - tapir_fbc.pins.tsv, the top's pin list (scripts/flow/pin_list.py);
# - the timing and IR reports of make signoff's sign-off run of the top
#   (build/signoff/tapir_fbc), and the log of its IR stand-in (ir-spread);
# - MANIFEST.sha256.
# make handoff-files gathers from what is built, without the stages.
# A file that is missing stops it. The design is not signed off: the
# README says which checks are open.
HANDOFF_DIR := build/handoff/A
TOP_VIEW_DIR = $(BUILD)/tapir_fbc/views

.PHONY: handoff handoff-files tapir_fbc-views tapir_fbc-view-files check-pin-list-bad
handoff: fbc_dec-views tapir_fbc-views
	@$(MAKE) --no-print-directory handoff-files

tapir_fbc-views: tapir_fbc-eco
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.views $(TOP_VIEW_DIR)/tapir_fbc.lef \
	  -- $(STAMPS)/tapir_fbc.eco scripts/flow/write_views.tcl constraints/tapir_fbc.views.sdc $(TOP_SDCS) \
	  -- $(MAKE) --no-print-directory tapir_fbc-view-files

# Each corner in a session of its own, from the published database
tapir_fbc-view-files:
	@mkdir -p $(TOP_VIEW_DIR)
	@rm -f $(TOP_VIEW_DIR)/tapir_fbc.lef
	@for corner in slow fast typical; do \
	  $(orfs_top_route) run RUN_SCRIPT=scripts/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    NUM_CORES=$(TOP_THREADS) CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(FBC_DEC_VIEW_DIR)/fbc_dec_typical.lib' \
	    VIEW_CELL=tapir_fbc VIEW_SOURCE=$(BUILD)/tapir_fbc/results VIEW_STAGE=7_eco \
	    VIEW_SDC=constraints/tapir_fbc.views.sdc VIEW_DIR=$(TOP_VIEW_DIR) \
	    > $(TOP_VIEW_DIR)/write_$$corner.log 2>&1 || { tail -5 $(TOP_VIEW_DIR)/write_$$corner.log; exit 1; }; \
	done
	@ls $(TOP_VIEW_DIR)

HANDOFF_TOP = $(BUILD)/tapir_fbc/results/7_eco
HANDOFF_DEC = $(BUILD)/fbc_dec/results/7_eco
handoff-files:
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/fbc_dec $(HANDOFF_DIR)/reports
	@for file in gds v def spef; do cp -p $(HANDOFF_TOP).$$file $(HANDOFF_DIR)/tapir_fbc.$$file || exit 1; done
	@for corner in slow fast typical; do cp -p $(TOP_VIEW_DIR)/tapir_fbc_$$corner.lib $(HANDOFF_DIR)/ || exit 1; done
	@cp -p $(TOP_VIEW_DIR)/tapir_fbc.lef $(HANDOFF_DIR)/
	@cp -p constraints/tapir_fbc.func.sdc constraints/tapir_fbc.shift.sdc constraints/tapir_fbc.flow.sdc \
	  constraints/tapir_fbc.views.sdc $(HANDOFF_DIR)/constraints/
	@for file in fbc_dec.gds fbc_dec.lef fbc_dec_slow.lib fbc_dec_fast.lib fbc_dec_typical.lib; do \
	  cp -p $(FBC_DEC_VIEW_DIR)/$$file $(HANDOFF_DIR)/fbc_dec/ || exit 1; done
	@for file in v spef; do cp -p $(HANDOFF_DEC).$$file $(HANDOFF_DIR)/fbc_dec/fbc_dec.$$file || exit 1; done
	@scripts/flow/pin_list.py $(HANDOFF_TOP).def $(HANDOFF_DIR)/tapir_fbc.pins.tsv
	@for mode in func shift; do for corner in SS TT FF; do \
	  for report in setup hold; do \
	    file=$(SIGNOFF_DIR)/tapir_fbc/timing/$$mode/$$corner/$$report.rpt; \
	    [ -f $$file ] || { echo "handoff: no sign-off report $$file"; exit 1; }; \
	    cp -p $$file $(HANDOFF_DIR)/reports/$${report}_$${mode}_$$corner.rpt; \
	  done; done; done
	@[ -d $(SIGNOFF_DIR)/tapir_fbc/ir ] || { echo "handoff: no sign-off ir folder"; exit 1; }
	@cp -rp $(SIGNOFF_DIR)/tapir_fbc/ir $(HANDOFF_DIR)/reports/ir_signoff
	@[ -f $(SIGNOFF_CHECK_DIR)/ir-spread.log ] || { echo "handoff: no IR stand-in log (make signoff's ir-spread)"; exit 1; }
	@cp -p $(SIGNOFF_CHECK_DIR)/ir-spread.log $(HANDOFF_DIR)/reports/ir_spread.log
	@cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/MANIFEST.sha256) files in $(HANDOFF_DIR)"

# A pin off every edge must stop the pin list
check-pin-list-bad:
	@mkdir -p $(TARGETS_DIR)
	! scripts/flow/pin_list.py tests/cases/pins_bad/off_edge.def $(TARGETS_DIR)/pins_bad.tsv > $(TARGETS_DIR)/pins_bad.txt
	@cat $(TARGETS_DIR)/pins_bad.txt
	grep -q "^FAIL pin list: pin off_edge at (10.0, 5.0) um stands on no edge" $(TARGETS_DIR)/pins_bad.txt
	@echo "check-pin-list-bad: the pin off every edge was found"
