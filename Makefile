# Tapir-FBC build

FLOW_HOME ?= /opt/orfs/flow

# Threads for each openroad run, passed in the environment so that it is no
# part of a stage's stamp
NUM_CORES ?= 4
export NUM_CORES

# Threads of each layout stage, pinned: the detailed router's result depends
# on its thread count, so a stage repeats its recorded run only at the count
# that the run used. These are the counts that the logs of runs dec-10 and
# top-12 name (the partition's second ECO round ran on four). NUM_CORES
# serves the checks and reports only.
FBC_DEC_THREADS := 8
FBC_DEC_SLEW_THREADS := 4
RTL_DIR ?= rtl
BUILD := build/flow
STAMPS := $(BUILD)/stamps

# The platform's list is replaced on the command line, so it is repeated here.
# DFFHQx4 has no scan twin, so synthesis must not map to it.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
LIB_TCL = $(sort $(wildcard flow/lib/*.tcl))

results = $(BUILD)/results/asap7/$(1)/base

# Stage results under the names that the sign-off configuration reads: block, ORFS name, name
publish = mkdir -p $(BUILD)/$(1)/results && cp -p $(call results,$(1))/$(2) $(BUILD)/$(1)/results/$(3)

# ORFS for one block, run from the project root
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
	RTL_DIR=$(RTL_DIR) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# One of our own scripts in openroad, with a block's settings: block, script, log name
orfs_run = $(call orfs,$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)

.PHONY: help
help:
	@echo "fbc_dec-synth fbc_dec-floorplan fbc_dec-place  partition stages"
	@echo "fbc_dec-cts fbc_dec-grt fbc_dec-route          partition stages after placement"
	@echo "fbc_dec-final fbc_dec-eco fbc_dec-views        GDS, ECO round, timing views and abstract"
	@echo "fbc_dec-route-trial                             global route of the placed partition"
	@echo "ci-flow                                         partition to placement, with the flow checks"
	@echo "check-targets                                   floorplan and scan targets on the placed partition"
	@echo "check-targets-bad                               the same check on a damaged copy, which must fail"
	@echo "check-targets-top-bad check-targets-routed-bad  the target check on damaged top and routed copies"
	@echo "check-share-bad                                 the IR share check on damaged reports, which must fail"
	@echo "check-spread-bad                                the spread IR check with each partition drawn at one landing, which must fail"
	@echo "signoff                                         every level to GDS, the sign-off runs and the own checks (hours)"
	@echo "handoff                                         revision A's hand-off views and reports in build/handoff/A"
	@echo "check-pin-list-bad                              the pin list on a pin off every edge, which must fail"

# Layer decoder partition

FBC_DEC_RTL = $(sort $(wildcard $(RTL_DIR)/fbc_dec*.sv)) $(RTL_DIR)/fbc_pbuf_ram.sv $(RTL_DIR)/fbc_clock_gate.sv
FBC_DEC_SDCS_USED = constraints/fbc_dec.flow.sdc constraints/fbc_dec.func.sdc

.PHONY: fbc_dec-synth fbc_dec-floorplan fbc_dec-place fbc_dec-place-stage fbc_dec-place-timing

fbc_dec-synth:
	@scripts/flow/stamp $(STAMPS)/fbc_dec.synth $(call results,fbc_dec)/1_synth.odb \
	  -- $(FBC_DEC_RTL) flow/fbc_dec/config.mk $(FBC_DEC_SDCS_USED) \
	  -- $(call orfs,fbc_dec) do-yosys-canonicalize NUM_CORES=$(FBC_DEC_THREADS) do-yosys do-1_synth
	@$(call publish,fbc_dec,1_2_yosys.v,1_synth.v)

fbc_dec-floorplan: fbc_dec-synth
	@scripts/flow/stamp $(STAMPS)/fbc_dec.floorplan $(call results,fbc_dec)/2_floorplan.odb \
	  -- $(STAMPS)/fbc_dec.synth flow/lib/run_floorplan.tcl flow/lib/pins.tcl flow/lib/scan.tcl flow/lib/rc.tcl \
	     flow/fbc_dec/outline.tcl flow/fbc_dec/floorplan.tcl \
	     flow/fbc_dec/channel.tcl flow/fbc_dec/scan_swap.tcl flow/fbc_dec/pdn.tcl \
	  -- $(call orfs_run,fbc_dec,flow/lib/run_floorplan.tcl,2_floorplan) NUM_CORES=$(FBC_DEC_THREADS)

fbc_dec-place: fbc_dec-place-stage
	@$(MAKE) --no-print-directory fbc_dec-place-timing

fbc_dec-place-stage: fbc_dec-floorplan
	@scripts/flow/stamp $(STAMPS)/fbc_dec.place $(call results,fbc_dec)/3_place.odb \
	  -- $(STAMPS)/fbc_dec.floorplan flow/lib/run_place.tcl flow/lib/scan.tcl flow/lib/supply.tcl flow/lib/rc.tcl \
	     flow/fbc_dec/global_place_post.tcl flow/fbc_dec/scan_stitch.tcl \
	  -- $(call orfs_run,fbc_dec,flow/lib/run_place.tcl,3_place) NUM_CORES=$(FBC_DEC_THREADS)
	@$(call publish,fbc_dec,3_place.odb,3_place.odb)

fbc_dec-place-timing:
	@scripts/flow/stamp $(STAMPS)/fbc_dec.place_timing $(BUILD)/fbc_dec/place_timing.rpt \
	  -- $(STAMPS)/fbc_dec.place scripts/flow/report_timing.tcl scripts/flow/load_block.tcl \
	  -- $(call orfs_run,fbc_dec,scripts/flow/report_timing.tcl,place_timing) STAGE_ODB=3_place.odb \
	     CHECK_SDC=constraints/fbc_dec.func.sdc REPORT_FILE=$(BUILD)/fbc_dec/place_timing.rpt

# Global route on the placed database, for judging a floorplan before the tree
.PHONY: fbc_dec-route-trial
fbc_dec-route-trial: fbc_dec-place-stage
	@$(call orfs_run,fbc_dec,scripts/flow/route_trial.tcl,route_trial) STAGE_ODB=3_place.odb \
	  TRIAL_DIR=$(BUILD)/fbc_dec/route_trial > $(BUILD)/fbc_dec/route_trial.log 2>&1
	@sed -n '/Final congestion report/,/Total wirelength/p' $(BUILD)/fbc_dec/route_trial.log
	@grep "^trial route" $(BUILD)/fbc_dec/route_trial.log

# Clock tree, routing and GDS. Each stage keeps the ORFS database of its
# own, and its timing and clock reports go to $(BUILD)/fbc_dec/.
.PHONY: fbc_dec-cts fbc_dec-grt fbc_dec-route fbc_dec-final fbc_dec-reports

fbc_dec-cts: fbc_dec-place-stage
	@scripts/flow/stamp $(STAMPS)/fbc_dec.cts $(call results,fbc_dec)/4_cts.odb \
	  -- $(STAMPS)/fbc_dec.place flow/fbc_dec/config_route.mk flow/fbc_dec/clock_pre.tcl \
	     flow/fbc_dec/clock.tcl flow/lib/scan.tcl flow/lib/scan_restitch.tcl flow/lib/rc.tcl $(FBC_DEC_SDCS_USED) \
	  -- $(call orfs,fbc_dec) do-4_1_cts NUM_CORES=$(FBC_DEC_THREADS) do-4_cts
	@$(MAKE) --no-print-directory fbc_dec-reports STAGE=4_cts

fbc_dec-grt: fbc_dec-cts
	@scripts/flow/stamp $(STAMPS)/fbc_dec.grt $(call results,fbc_dec)/5_1_grt.odb \
	  -- $(STAMPS)/fbc_dec.cts flow/fbc_dec/config_route.mk \
	  -- $(call orfs,fbc_dec) do-5_1_grt NUM_CORES=$(FBC_DEC_THREADS)
	@$(MAKE) --no-print-directory fbc_dec-reports STAGE=5_1_grt

fbc_dec-route: fbc_dec-grt
	@scripts/flow/stamp $(STAMPS)/fbc_dec.route $(call results,fbc_dec)/5_route.odb \
	  -- $(STAMPS)/fbc_dec.grt \
	  -- $(call orfs,fbc_dec) do-5_2_route NUM_CORES=$(FBC_DEC_THREADS) do-5_3_fillcell do-5_route do-5_route.sdc

fbc_dec-final: fbc_dec-route
	@scripts/flow/stamp $(STAMPS)/fbc_dec.final $(call results,fbc_dec)/6_final.gds \
	  -- $(STAMPS)/fbc_dec.route \
	  -- $(call orfs,fbc_dec) do-finish NUM_CORES=$(FBC_DEC_THREADS) do-gds
	@for file in 6_final.odb 6_final.gds 6_final.v 6_final.def 6_final.spef 6_final.sdc; do \
	  $(call publish,fbc_dec,$$file,$$file) || exit 1; \
	done
	@$(MAKE) --no-print-directory fbc_dec-reports STAGE=6_final

# Two ECO rounds on the routed database, as the flow variants eco (timing,
# slew on the resizer's estimates, clock and supply fixes) and slew (nets
# round the SRAMs, on the first round's extracted parasitics). The second
# round's results are published as 7_eco.*, and the views and sign-off read
# them.
FBC_DEC_ECO_RESULTS = $(BUILD)/results/asap7/fbc_dec/eco
FBC_DEC_SLEW_RESULTS = $(BUILD)/results/asap7/fbc_dec/slew

.PHONY: fbc_dec-eco fbc_dec-eco-stage fbc_dec-eco-slew-stage
fbc_dec-eco: fbc_dec-final
	@scripts/flow/stamp $(STAMPS)/fbc_dec.eco $(FBC_DEC_ECO_RESULTS)/6_final.gds \
	  -- $(STAMPS)/fbc_dec.final flow/fbc_dec/eco.tcl flow/fbc_dec/config.mk flow/fbc_dec/config_route.mk \
	     flow/lib/rc.tcl $(FBC_DEC_SDCS_USED) \
	  -- $(MAKE) --no-print-directory fbc_dec-eco-stage
	@scripts/flow/stamp $(STAMPS)/fbc_dec.eco_slew $(FBC_DEC_SLEW_RESULTS)/6_final.gds \
	  -- $(STAMPS)/fbc_dec.eco flow/fbc_dec/eco_slew_round.tcl flow/fbc_dec/eco_slew.tcl flow/fbc_dec/config.mk \
	     flow/fbc_dec/config_route.mk flow/lib/rc.tcl $(FBC_DEC_SDCS_USED) \
	  -- $(MAKE) --no-print-directory fbc_dec-eco-slew-stage
	@[ -n "$$STAMP_DRY" ] || for file in odb gds v def spef sdc; do \
	  cp -p $(FBC_DEC_SLEW_RESULTS)/6_final.$$file $(BUILD)/fbc_dec/results/7_eco.$$file || exit 1; \
	done
	@$(MAKE) --no-print-directory fbc_dec-reports STAGE=6_final VARIANT=slew REPORT_STEM=7_eco

fbc_dec-eco-stage:
	@mkdir -p $(BUILD)/fbc_dec/results
	@rm -f $(FBC_DEC_ECO_RESULTS)/6_*
	@$(call orfs_run,fbc_dec,flow/fbc_dec/eco.tcl,7_eco) NUM_CORES=$(FBC_DEC_THREADS) FLOW_VARIANT=eco \
	  ECO_SOURCE=$(call results,fbc_dec) > $(BUILD)/fbc_dec/7_eco.log 2>&1 \
	  || { grep -h "ERROR\|Error" $(BUILD)/fbc_dec/7_eco.log; exit 1; }
	@grep -h "FLW-097\|DRT-0199\|^\[INFO DRT-0198" $(BUILD)/fbc_dec/7_eco.log || true
	@cp $(FBC_DEC_ECO_RESULTS)/6_1_fill.sdc $(FBC_DEC_ECO_RESULTS)/6_final.sdc
	@$(call orfs,fbc_dec) FLOW_VARIANT=eco do-6_report NUM_CORES=$(FBC_DEC_THREADS) do-gds > $(BUILD)/fbc_dec/7_eco_final.log 2>&1 \
	  || { grep -h "ERROR\|Error" $(BUILD)/fbc_dec/7_eco_final.log; exit 1; }

fbc_dec-eco-slew-stage:
	@rm -f $(FBC_DEC_SLEW_RESULTS)/6_*
	@$(call orfs_run,fbc_dec,flow/fbc_dec/eco_slew_round.tcl,7_eco_slew) NUM_CORES=$(FBC_DEC_SLEW_THREADS) FLOW_VARIANT=slew \
	  ECO_SOURCE=$(FBC_DEC_ECO_RESULTS) > $(BUILD)/fbc_dec/7_eco_slew.log 2>&1 \
	  || { grep -h "ERROR\|Error" $(BUILD)/fbc_dec/7_eco_slew.log; exit 1; }
	@grep -h "FLW-097\|DRT-0199\|^\[INFO DRT-0198" $(BUILD)/fbc_dec/7_eco_slew.log || true
	@cp $(FBC_DEC_SLEW_RESULTS)/6_1_fill.sdc $(FBC_DEC_SLEW_RESULTS)/6_final.sdc
	@$(call orfs,fbc_dec) FLOW_VARIANT=slew do-6_report NUM_CORES=$(FBC_DEC_SLEW_THREADS) do-gds > $(BUILD)/fbc_dec/7_eco_slew_final.log 2>&1 \
	  || { grep -h "ERROR\|Error" $(BUILD)/fbc_dec/7_eco_slew_final.log; exit 1; }

# Timing views and abstract of the partition after the ECO, for the top,
# with its GDS beside them
FBC_DEC_VIEW_DIR = $(BUILD)/fbc_dec/views
VIEW_VARIANT ?= slew

.PHONY: fbc_dec-views fbc_dec-view-files
fbc_dec-views: fbc_dec-eco
	@scripts/flow/stamp $(STAMPS)/fbc_dec.views $(FBC_DEC_VIEW_DIR)/fbc_dec.lef \
	  -- $(STAMPS)/fbc_dec.eco_slew scripts/flow/write_views.tcl constraints/fbc_dec.views.sdc $(FBC_DEC_SDCS_USED) \
	  -- $(MAKE) --no-print-directory fbc_dec-view-files
	@[ -n "$$STAMP_DRY" ] || cp -p $(BUILD)/fbc_dec/results/7_eco.gds $(FBC_DEC_VIEW_DIR)/fbc_dec.gds

fbc_dec-view-files:
	@mkdir -p $(FBC_DEC_VIEW_DIR)
	@rm -f $(FBC_DEC_VIEW_DIR)/fbc_dec.lef
	@for corner in slow fast typical; do \
	  $(call orfs_run,fbc_dec,scripts/flow/write_views.tcl,views_$$corner) NUM_CORES=$(FBC_DEC_THREADS) FLOW_VARIANT=$(VIEW_VARIANT) CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    VIEW_SDC=constraints/fbc_dec.views.sdc VIEW_DIR=$(FBC_DEC_VIEW_DIR) \
	    > $(FBC_DEC_VIEW_DIR)/write_$$corner.log 2>&1 || exit 1; \
	done
	@ls $(FBC_DEC_VIEW_DIR)

# Timing and clock reports of one stage, at both corners
VARIANT ?= base
REPORT_STEM ?= $(STAGE)

fbc_dec-reports:
	@$(call orfs_run,fbc_dec,scripts/flow/report_timing.tcl,$(REPORT_STEM)_timing) FLOW_VARIANT=$(VARIANT) \
	  STAGE_ODB=$(STAGE).odb CHECK_SDC=constraints/fbc_dec.func.sdc REPORT_FILE=$(BUILD)/fbc_dec/$(REPORT_STEM)_timing.rpt \
	  > $(BUILD)/fbc_dec/$(REPORT_STEM)_timing.log 2>&1
	@$(call orfs_run,fbc_dec,scripts/flow/clock_report.tcl,$(REPORT_STEM)_clock) FLOW_VARIANT=$(VARIANT) \
	  STAGE_ODB=$(STAGE).odb CHECK_SDC=constraints/fbc_dec.func.sdc REPORT_FILE=$(BUILD)/fbc_dec/$(REPORT_STEM)_clock.rpt \
	  > $(BUILD)/fbc_dec/$(REPORT_STEM)_clock.log 2>&1
	@grep -h "^worst\|^tns" $(BUILD)/fbc_dec/$(REPORT_STEM)_timing.rpt
	@grep -h "insertion delay\|SRAM" $(BUILD)/fbc_dec/$(REPORT_STEM)_clock.rpt

# Flow checks on the placed partition: each constraint file in a session of
# its own, and the layout without libraries
FBC_DEC_SDCS := func shift flow
FBC_DEC_CHECKS := $(FBC_DEC_SDCS:%=fbc_dec-check-%) fbc_dec-check-layout

.PHONY: ci-flow check-targets check-targets-bad $(FBC_DEC_CHECKS)

# CI builds from nothing with all eight threads, then runs the checks and the
# timing report side by side at one thread each.
ci-flow:
	$(MAKE) --no-print-directory NUM_CORES=8 fbc_dec-place-stage
	$(MAKE) --no-print-directory -j5 NUM_CORES=1 $(FBC_DEC_CHECKS) fbc_dec-place-timing
	scripts/flow/check_targets fbc_dec

$(FBC_DEC_SDCS:%=fbc_dec-check-%): fbc_dec-check-%:
	@$(call orfs_run,fbc_dec,scripts/flow/check_sdc.tcl,check_$*) STAGE_ODB=3_place.odb \
	  CHECK_SDC=constraints/fbc_dec.$*.sdc > $(BUILD)/fbc_dec/check_$*.log 2>&1 \
	  || { grep -h "CHECK FAIL\|Error" $(BUILD)/fbc_dec/check_$*.log; exit 1; }
	@grep -h "^note:\|^constraint checks" $(BUILD)/fbc_dec/check_$*.log

fbc_dec-check-layout:
	@CHECK_ODB=$(call results,fbc_dec)/3_place.odb openroad -no_init -no_splash -threads $(NUM_CORES) \
	  -exit scripts/flow/check_layout.tcl > $(BUILD)/fbc_dec/check_layout.log 2>&1 \
	  || { grep -h "CHECK FAIL\|Error" $(BUILD)/fbc_dec/check_layout.log; exit 1; }
	@grep -h "^layout checks" $(BUILD)/fbc_dec/check_layout.log

check-targets: fbc_dec-place
	scripts/flow/check_targets fbc_dec

# The same check on a damaged copy, which it must reject for each damage
check-targets-bad: fbc_dec-place
	GOOD_ODB=$(call results,fbc_dec)/3_place.odb BAD_ODB=$(BUILD)/fbc_dec/flow_bad.odb \
	  openroad -no_init -no_splash -exit tests/cases/flow_bad/damage.tcl > $(BUILD)/fbc_dec/flow_bad.log 2>&1
	! scripts/flow/check_targets fbc_dec --odb $(BUILD)/fbc_dec/flow_bad.odb > $(BUILD)/fbc_dec/flow_bad.txt
	@cat $(BUILD)/fbc_dec/flow_bad.txt
	grep -q "^FAIL SRAM orientation" $(BUILD)/fbc_dec/flow_bad.txt
	grep -q "^FAIL pin sides" $(BUILD)/fbc_dec/flow_bad.txt
	grep -q "^FAIL scan chain domains" $(BUILD)/fbc_dec/flow_bad.txt
	@echo "check-targets-bad: every damage was found"
# Landing checks; the test command of this repository
.PHONY: ci
ci:
	scripts/ci.sh

-include flow/tapir_fbc/rules.mk
-include flow/signoff.mk
-include flow/scan.mk
-include flow/flat.mk
-include flow/handoff.mk
