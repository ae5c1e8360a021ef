# Tapir-FBC top level

TOP_TCL = $(sort $(wildcard flow/tapir_fbc/*.tcl))
TOP_SDCS = constraints/tapir_fbc.flow.sdc constraints/tapir_fbc.func.sdc constraints/tapir_fbc.shift.sdc

# Partition views for the top, from a placed or later partition database,
# written one corner a session so that each view keeps its own corner's
# clock-to-output. Each library is renamed for its corner, since the top
# reads the slow and fast views into one session.
FBC_DEC_VIEW_SOURCE ?= 3_place
FBC_DEC_VIEWS = $(BUILD)/fbc_dec/views
view_results = $(BUILD)/results/asap7/fbc_dec/view
VIEW_CORNERS = slow fast typical

.PHONY: fbc_dec-views
fbc_dec-views: fbc_dec-place-stage
	@scripts/flow/stamp $(STAMPS)/fbc_dec.views $(FBC_DEC_VIEWS)/fbc_dec.lef \
	  -- $(call results,fbc_dec)/$(FBC_DEC_VIEW_SOURCE).odb flow/tapir_fbc/fbc_dec_view.sdc \
	     constraints/fbc_dec.flow.sdc constraints/fbc_dec.func.sdc \
	  -- $(MAKE) --no-print-directory fbc_dec-views-stage

.PHONY: fbc_dec-views-stage
fbc_dec-views-stage:
	rm -rf $(view_results) $(FBC_DEC_VIEWS)
	mkdir -p $(view_results) $(FBC_DEC_VIEWS)
	cp $(call results,fbc_dec)/$(FBC_DEC_VIEW_SOURCE).odb $(view_results)/$(FBC_DEC_VIEW_SOURCE).odb
	cp flow/tapir_fbc/fbc_dec_view.sdc $(view_results)/$(FBC_DEC_VIEW_SOURCE).sdc
	for corner in $(VIEW_CORNERS); do \
	  $(call orfs,fbc_dec) FLOW_VARIANT=view ABSTRACT_SOURCE=$(FBC_DEC_VIEW_SOURCE) CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    do-generate_abstract > $(FBC_DEC_VIEWS)/generate_$$corner.log 2>&1 || exit 1; \
	  sed 's/^library (fbc_dec)/library (fbc_dec_'$$corner')/' $(view_results)/fbc_dec_$$corner.lib \
	    > $(FBC_DEC_VIEWS)/fbc_dec_$$corner.lib; \
	done
	cp $(view_results)/fbc_dec.lef $(FBC_DEC_VIEWS)/

.PHONY: tapir_fbc-synth tapir_fbc-floorplan tapir_fbc-place tapir_fbc-place-stage tapir_fbc-place-timing

# TOP_PARTITION= takes the partition views as they stand, without rebuilding the partition
TOP_PARTITION ?= fbc_dec-views

tapir_fbc-synth: $(TOP_PARTITION)
	@rm -f $(call results,tapir_fbc)/clock_period.txt
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.synth $(call results,tapir_fbc)/1_synth.odb \
	  -- $(RTL_FILES) flow/tapir_fbc/config.mk $(TOP_SDCS) \
	  -- $(call orfs,tapir_fbc) do-yosys-canonicalize do-yosys do-1_synth
	@$(call publish,tapir_fbc,1_2_yosys.v,1_synth.v)

tapir_fbc-floorplan: tapir_fbc-synth
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.floorplan $(call results,tapir_fbc)/2_floorplan.odb \
	  -- $(STAMPS)/tapir_fbc.synth $(STAMPS)/fbc_dec.views $(LIB_TCL) $(TOP_TCL) \
	  -- $(call orfs_run,tapir_fbc,flow/lib/run_floorplan.tcl,2_floorplan)

tapir_fbc-place: tapir_fbc-place-stage
	@$(MAKE) --no-print-directory tapir_fbc-place-timing

tapir_fbc-place-stage: tapir_fbc-floorplan
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.place $(call results,tapir_fbc)/3_place.odb \
	  -- $(STAMPS)/tapir_fbc.floorplan $(LIB_TCL) flow/tapir_fbc/scan_stitch.tcl \
	  -- $(call orfs_run,tapir_fbc,flow/lib/run_place.tcl,3_place)
	@$(call publish,tapir_fbc,3_place.odb,3_place.odb)

tapir_fbc-place-timing:
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.place_timing $(BUILD)/tapir_fbc/place_timing.rpt \
	  -- $(STAMPS)/tapir_fbc.place scripts/flow/report_timing.tcl scripts/flow/load_block.tcl \
	  -- $(call orfs_run,tapir_fbc,scripts/flow/report_timing.tcl,place_timing) STAGE_ODB=3_place.odb \
	     CHECK_SDC=constraints/tapir_fbc.func.sdc REPORT_FILE=$(BUILD)/tapir_fbc/place_timing.rpt

.PHONY: tapir_fbc-cts tapir_fbc-route tapir_fbc-final

tapir_fbc-cts: tapir_fbc-place-stage
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.cts $(call results,tapir_fbc)/4_cts.odb \
	  -- $(STAMPS)/tapir_fbc.place flow/tapir_fbc/clock.tcl $(TOP_SDCS) \
	  -- $(call orfs,tapir_fbc) do-4_1_cts do-4_cts

tapir_fbc-route: tapir_fbc-cts
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.route $(call results,tapir_fbc)/5_route.odb \
	  -- $(STAMPS)/tapir_fbc.cts \
	  -- $(call orfs,tapir_fbc) do-route

tapir_fbc-final: tapir_fbc-route
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.final $(call results,tapir_fbc)/6_final.gds \
	  -- $(STAMPS)/tapir_fbc.route \
	  -- $(call orfs,tapir_fbc) do-finish do-gds
	@$(call publish,tapir_fbc,6_final.odb,6_final.odb)
	@$(call publish,tapir_fbc,6_final.gds,6_final.gds)

# Constraints and taps on the placed top, by the sign-off command
.PHONY: tapir_fbc-early
tapir_fbc-early: tapir_fbc-place-stage
	signoff run signoff/tapir_fbc.toml --early $(call results,tapir_fbc)/3_place.odb \
	  --out $(BUILD)/signoff/tapir_fbc.early -j $(NUM_CORES)
