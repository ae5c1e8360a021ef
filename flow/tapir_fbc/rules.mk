# Tapir-FBC top level

TOP_SDCS = constraints/tapir_fbc.flow.sdc constraints/tapir_fbc.func.sdc constraints/tapir_fbc.shift.sdc

# Threads of the top's layout stages, pinned as the partition's are (see the
# Makefile): eight up to global route, twelve for the detailed route and
# the GDS, ten for the ECO round's repair and twelve for both its routes.
# The last fixes' route ran on eight in run top-13, whose first two rounds
# took 45 and 39 minutes.
TOP_THREADS := 8
TOP_ROUTE_THREADS := 12
TOP_ECO_THREADS := 10
TOP_ECO_ROUTE_THREADS := 12
TOP_FIX_ROUTE_THREADS := 12

# Partition views from its clock tree database, for the top until the
# partition is routed: make TOP_PARTITION=fbc_dec-early-views ... A placed
# partition gives no usable views: its clock pin carries the unbuffered clock
# net (700 fF, 3.1 ns of insertion delay), which the top's tree then matches.
FBC_DEC_VIEW_FILES = $(FBC_DEC_VIEW_DIR)/fbc_dec.lef \
  $(FBC_DEC_VIEW_DIR)/fbc_dec_slow.lib $(FBC_DEC_VIEW_DIR)/fbc_dec_fast.lib $(FBC_DEC_VIEW_DIR)/fbc_dec_typical.lib

.PHONY: fbc_dec-early-views
fbc_dec-early-views: fbc_dec-cts
	@scripts/flow/stamp $(STAMPS)/fbc_dec.early_views $(FBC_DEC_VIEW_DIR)/fbc_dec.lef \
	  -- $(call results,fbc_dec)/4_cts.odb scripts/flow/write_views.tcl constraints/fbc_dec.views.sdc \
	     constraints/fbc_dec.flow.sdc constraints/fbc_dec.func.sdc \
	  -- env VIEW_STAGE=4_cts VIEW_VARIANT=base $(MAKE) --no-print-directory fbc_dec-view-files

# Views of the placed partition, which carry its ports and size but no usable
# clock latency. CI synthesizes the top against them.
.PHONY: fbc_dec-place-views
fbc_dec-place-views: fbc_dec-place-stage
	@scripts/flow/stamp $(STAMPS)/fbc_dec.place_views $(FBC_DEC_VIEW_DIR)/fbc_dec.lef \
	  -- $(call results,fbc_dec)/3_place.odb scripts/flow/write_views.tcl constraints/fbc_dec.views.sdc \
	  -- env VIEW_STAGE=3_place VIEW_VARIANT=base $(MAKE) --no-print-directory fbc_dec-view-files

.PHONY: tapir_fbc-synth tapir_fbc-floorplan tapir_fbc-place tapir_fbc-place-stage tapir_fbc-place-timing

# TOP_PARTITION= takes the partition views as they stand, without rebuilding the partition
TOP_PARTITION ?= fbc_dec-views

# The top's own RTL, as config.mk gives it to synthesis: the partition is a
# black box there
TOP_RTL_FILES = $(filter-out $(RTL_DIR)/fbc_dec%.sv $(RTL_DIR)/fbc_pbuf_ram.sv,$(RTL_FILES))

# 1_synth.odb holds the partition's LEF abstract as synthesis read it, and
# the floorplan builds on that copy, so the abstract is an input here
tapir_fbc-synth: $(TOP_PARTITION)
	@rm -f $(call results,tapir_fbc)/clock_period.txt
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.synth $(call results,tapir_fbc)/1_synth.odb \
	  -- $(TOP_RTL_FILES) flow/tapir_fbc/config.mk $(TOP_SDCS) $(FBC_DEC_VIEW_DIR)/fbc_dec.lef \
	  -- $(call orfs,tapir_fbc) NUM_CORES=$(TOP_THREADS) do-yosys-canonicalize do-yosys do-1_synth
	@$(call publish,tapir_fbc,1_2_yosys.v,1_synth.v)

TOP_FLOORPLAN_TCL = $(addprefix flow/tapir_fbc/,outline.tcl plan.tcl floorplan.tcl strips.tcl scan_swap.tcl channel_rows.tcl pdn.tcl rc.tcl)

tapir_fbc-floorplan: tapir_fbc-synth
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.floorplan $(call results,tapir_fbc)/2_floorplan.odb \
	  -- $(STAMPS)/tapir_fbc.synth $(FBC_DEC_VIEW_FILES) $(LIB_TCL) $(TOP_FLOORPLAN_TCL) \
	  -- $(call orfs_run,tapir_fbc,flow/lib/run_floorplan.tcl,2_floorplan) NUM_CORES=$(TOP_THREADS)

tapir_fbc-place: tapir_fbc-place-stage
	@$(MAKE) --no-print-directory tapir_fbc-place-timing

tapir_fbc-place-stage: tapir_fbc-floorplan
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.place $(call results,tapir_fbc)/3_place.odb \
	  -- $(STAMPS)/tapir_fbc.floorplan $(LIB_TCL) flow/tapir_fbc/run_place.tcl flow/tapir_fbc/port_groups.tcl \
	     flow/tapir_fbc/scan_stitch.tcl flow/tapir_fbc/place_repair.tcl flow/tapir_fbc/strips_release.tcl \
	     flow/tapir_fbc/trunks.tcl flow/tapir_fbc/plan.tcl \
	  -- $(call orfs_run,tapir_fbc,flow/tapir_fbc/run_place.tcl,3_place) NUM_CORES=$(TOP_THREADS)
	@$(call publish,tapir_fbc,3_place.odb,3_place.odb)

tapir_fbc-place-timing:
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.place_timing $(BUILD)/tapir_fbc/place_timing.rpt \
	  -- $(STAMPS)/tapir_fbc.place scripts/flow/report_timing.tcl scripts/flow/load_block.tcl \
	  -- $(call orfs_run,tapir_fbc,scripts/flow/report_timing.tcl,place_timing) STAGE_ODB=3_place.odb \
	     CHECK_SDC=constraints/tapir_fbc.func.sdc REPORT_FILE=$(BUILD)/tapir_fbc/place_timing.rpt

.PHONY: tapir_fbc-cts tapir_fbc-grt tapir_fbc-route tapir_fbc-final tapir_fbc-reports

# From the clock tree on, ORFS reads config_route.mk, which includes config.mk
orfs_top_route = $(call orfs,tapir_fbc) DESIGN_CONFIG=flow/tapir_fbc/config_route.mk

tapir_fbc-cts: tapir_fbc-place-stage
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.cts $(call results,tapir_fbc)/4_cts.odb \
	  -- $(STAMPS)/tapir_fbc.place flow/tapir_fbc/config_route.mk flow/tapir_fbc/clock_pre.tcl \
	     flow/tapir_fbc/clock.tcl flow/tapir_fbc/leaf_chain.tcl flow/tapir_fbc/port_clock.tcl \
	     scripts/flow/port_registers.tcl scripts/flow/clock_arrival.tcl flow/tapir_fbc/scan_ends.tcl flow/tapir_fbc/trunks.tcl $(TOP_SDCS) \
	  -- $(orfs_top_route) NUM_CORES=$(TOP_THREADS) do-4_1_cts do-4_cts
	@$(MAKE) --no-print-directory tapir_fbc-reports STAGE=4_cts
	@$(MAKE) --no-print-directory tapir_fbc-logic

# The clock-tree stage may add, remove and resize buffers only: its tree
# database (before its timing repair) has placement's logic, buffers looked
# through (scripts/flow/logic_map.tcl and logic_compare.py). In run top-7 the
# scan re-stitching moved a repair buffer that also fed functional logic.
.PHONY: tapir_fbc-logic
tapir_fbc-logic:
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.logic $(BUILD)/tapir_fbc/logic_compare.txt \
	  -- $(call results,tapir_fbc)/3_place.odb $(call results,tapir_fbc)/4_1_cts_tree.odb \
	     scripts/flow/logic_map.tcl scripts/flow/logic_compare.py \
	  -- $(MAKE) --no-print-directory logic-compare LOGIC_BEFORE=$(call results,tapir_fbc)/3_place.odb \
	     LOGIC_AFTER=$(call results,tapir_fbc)/4_1_cts_tree.odb LOGIC_OUT=$(BUILD)/tapir_fbc/logic_compare.txt

# Logic maps of two databases and their comparison: LOGIC_BEFORE, LOGIC_AFTER, LOGIC_OUT
.PHONY: logic-compare
logic-compare:
	@mkdir -p $(dir $(LOGIC_OUT))
	@LOGIC_MAP_ODB=$(LOGIC_BEFORE) LOGIC_MAP_FILE=$(LOGIC_OUT).before openroad -no_init -no_splash -exit \
	  scripts/flow/logic_map.tcl > $(LOGIC_OUT).before.log 2>&1 || { tail -5 $(LOGIC_OUT).before.log; exit 1; }
	@LOGIC_MAP_ODB=$(LOGIC_AFTER) LOGIC_MAP_FILE=$(LOGIC_OUT).after openroad -no_init -no_splash -exit \
	  scripts/flow/logic_map.tcl > $(LOGIC_OUT).after.log 2>&1 || { tail -5 $(LOGIC_OUT).after.log; exit 1; }
	@python3 scripts/flow/logic_compare.py $(LOGIC_OUT).before $(LOGIC_OUT).after > $(LOGIC_OUT); \
	  status=$$?; tail -1 $(LOGIC_OUT); exit $$status

tapir_fbc-grt: tapir_fbc-cts
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.grt $(call results,tapir_fbc)/5_1_grt.odb \
	  -- $(STAMPS)/tapir_fbc.cts flow/tapir_fbc/config_route.mk flow/tapir_fbc/global_route.tcl \
	     flow/tapir_fbc/grt_layers.tcl flow/tapir_fbc/grt_layers_after.tcl flow/tapir_fbc/grt_edge.tcl flow/tapir_fbc/edge_cut.tcl \
	  -- $(orfs_top_route) NUM_CORES=$(TOP_THREADS) run RUN_SCRIPT=flow/tapir_fbc/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	@$(MAKE) --no-print-directory tapir_fbc-reports STAGE=5_1_grt

# The detailed router's last round (config_route.mk stops it after its
# eighth): in run top-11 rounds five to eight took under two minutes each
# and still gained (1,360, 1,288, 1,211 and 1,191 violations left), so the
# top's route runs eight rounds more (iterations 0 to 15).
TOP_ROUTE_END_ITERATION ?= 15

tapir_fbc-route: tapir_fbc-grt
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.route $(call results,tapir_fbc)/5_route.odb \
	  -- $(STAMPS)/tapir_fbc.grt flow/tapir_fbc/route_edge_after.tcl \
	  -- $(orfs_top_route) NUM_CORES=$(TOP_ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_END_ITERATION) \
	     do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

tapir_fbc-final: tapir_fbc-route
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.final $(call results,tapir_fbc)/6_final.gds \
	  -- $(STAMPS)/tapir_fbc.route \
	  -- $(orfs_top_route) NUM_CORES=$(TOP_ROUTE_THREADS) do-finish do-gds
	@for file in 6_final.odb 6_final.gds 6_final.v 6_final.def 6_final.spef 6_final.sdc; do \
	  $(call publish,tapir_fbc,$$file,$$file) || exit 1; \
	done
	@$(MAKE) --no-print-directory tapir_fbc-reports STAGE=6_final

# The ECO rounds on the routed top: two rounds, each one stage of eco.tcl
# on the last route's extraction and a route of what it touched (flow
# variants round, on the main route, and round2, on the first round's
# route), with the same settings (ECO_ROUND_SETTINGS) but for the place of
# the late port registers' clock buffers:
# - no gate or leaf moves of port_clock.tcl (ECO_CLOCK_MOVES=0): on run
#   top-19 at commit 5547bbe they read well on placement estimates of the
#   moved clock nets and clocked captures 100 to 160 ps late on the route;
# - a clock buffer of its own for each register whose clock edge is slow,
#   delay buffers on the clock pins of the port registers that are more
#   than 38.9 ps early, and a clock buffer beside the port registers that
#   are as late, fed from their leaf buffer's input net, at their
#   centroid in the first round and beside that net's load nearest them
#   in the second (clock_fix.tcl; the limit is 46.9 ps);
# - input buffers more than 20 um from their ports moved to them where a
#   setup path from the port has less than 10 ps (port_buffers.tcl);
# - logic cells of failing setup paths pulled to their endpoints
#   (path_pull.tcl);
# - long wires over the partitions whose loads see more than 290 ps of
#   slew split by a buffer on their own M7 track (trunk_split.tcl);
# - the repair of slew and hold with 10 ps of hold margin, with the resets'
#   release timed too (constraints/tapir_fbc.release.sdc), and the nets
#   that it changes estimated from their placement (ECO_PARASITICS), with
#   no setup repair (ECO_SETUP_REPAIR=0), the slew repair kept off the
#   nets with a wire on M7 (ECO_KEEP_LAYER), and threshold swaps on the
#   worst setup paths ahead of the hold repair: see eco.tcl;
# then eco_route.tcl routes only the touched nets, the nets with a V6 via
# within 2.0 um of a partition's east or west edge under a V6 blockage
# there (edge_cut.tcl), as wide as the main route's edge strips
# (config_route.mk), and the nets with a V6 via inside a partition on
# guides moved into the centre channel (edge_guides.tcl;
# ECO_ROUTE_SETTINGS). The second round's results are published as 7_eco.*,
# and sign-off reads them.
tapir_fbc-eco: tapir_fbc-eco-first
	@[ -n "$$STAMP_DRY" ] || for file in odb gds v def spef sdc; do \
	  cp -p $(TOP_ROUND2_RESULTS)/6_final.$$file $(BUILD)/tapir_fbc/results/7_eco.$$file || exit 1; \
	done
	@$(MAKE) --no-print-directory tapir_fbc-reports STAGE=6_final VARIANT=round2 REPORT_STEM=7_eco

# The second round, on the first one's route and extraction (flow variant
# round2), with the same settings but for the late port registers' clock
# buffers: the first round's repair reads the nets that it changes from
# placement estimates, and on run top-19 its hold repair reached +10.0 ps
# on them where the route then read -25.5 ps (build/signoff/t19_nomoves).
# The second round reads them extracted. Its clock buffers for late port
# registers go beside the feeding net's nearest load (ECO_PORT_EARLY_AT=tap,
# clock_fix.tcl) in place of the registers' centroid: after the first
# round, on runs top-19 and top-20, u_write.axi_bready's buffer at its
# centroid took its clock at the end of a 40 um branch of
# clknet_2_3_1_clk_core_regs and sign-off read the register 80.1 ps late
# at SS (build/signoff/t20_roundC), where the round's estimate had read
# 32.2 ps; at the centroid the second round would hang its buffer on the
# same branch.
tapir_fbc-eco-round2:
	@$(MAKE) --no-print-directory tapir_fbc-eco-round2-repair
	@$(MAKE) --no-print-directory tapir_fbc-eco-round2-route

tapir_fbc-eco-round2-repair:
	$(call eco_repair_stage,round2,$(TOP_ROUND_RESULTS),7_round2,$(ECO_ROUND_SETTINGS) ECO_PORT_EARLY_AT=tap)

tapir_fbc-eco-round2-route: ECO_ROUTE_END_ITERATION = 7
tapir_fbc-eco-round2-route:
	$(call eco_route_and_finish,round2,7_round2_route,7_round2_final,$(TOP_ROUND2_RESULTS),$(TOP_FIX_ROUTE_THREADS),$(ECO_ROUTE_SETTINGS))

# A third round on the second one's route (flow variant round3), with the
# second round's settings. A trial: its result stays in its own folder, for
# sign-off with -D results=build/flow/results/asap7/tapir_fbc/round3
# -D stage=6_final.
TOP_ROUND3_RESULTS = $(BUILD)/results/asap7/tapir_fbc/round3
.PHONY: tapir_fbc-eco-round3-trial
tapir_fbc-eco-round3-trial: ECO_ROUTE_END_ITERATION = 7
tapir_fbc-eco-round3-trial:
	$(call eco_repair_stage,round3,$(TOP_ROUND2_RESULTS),7_round3,$(ECO_ROUND_SETTINGS) ECO_PORT_EARLY_AT=tap)
	$(call eco_route_and_finish,round3,7_round3_route,7_round3_final,$(TOP_ROUND3_RESULTS),$(TOP_FIX_ROUTE_THREADS),$(ECO_ROUTE_SETTINGS))

# A trial of the round without the clock moves of port_clock.tcl
# (ECO_CLOCK_MOVES=0; flow variant nomoves), from the same route and with
# the round's other settings. On run top-19's round at commit 977fa58 the
# moves read well on their estimates and not on the route: the leaves
# moved 70 ps earlier onto net7764 clocked u_write.b_resp[1] at 813.0 ps
# at SS against a mean of 695.5 ps, and u_reg_block.layer_select[7]
# missed hold by 70.6 ps at FF behind its moved response gate
# (7_eco_timing.rpt). Its result stays in its own folder, for sign-off
# with -D results=build/flow/results/asap7/tapir_fbc/nomoves -D stage=6_final.
TOP_NOMOVES_RESULTS = $(BUILD)/results/asap7/tapir_fbc/nomoves
.PHONY: tapir_fbc-eco-trial-nomoves
tapir_fbc-eco-trial-nomoves: ECO_ROUTE_END_ITERATION = 7
tapir_fbc-eco-trial-nomoves:
	$(call eco_repair_stage,nomoves,$(ECO_SOURCE),7_nomoves,ECO_EXTRA_SDC=constraints/tapir_fbc.release.sdc \
	  ECO_PARASITICS=placement ECO_SETUP_REPAIR=0 ECO_KEEP_LAYER=M7 ECO_CLOCK_MOVES=0 \
	  ECO_CLOCK_LOCAL="60 BUFx4_ASAP7_75t_L" ECO_PORT_DELAY="46.9 8 BUFx2_ASAP7_75t_R" ECO_INPUT_BUFFERS="10 20" \
	  ECO_VT_SWAP="15 100" ECO_SETUP_MARGIN=10 HOLD_SLACK_MARGIN=10)
	$(call eco_route_and_finish,nomoves,7_nomoves_route,7_nomoves_final,$(TOP_NOMOVES_RESULTS),$(TOP_FIX_ROUTE_THREADS),ECO_ROUTE_SCOPE=touched ECO_ROUTE_SCAN_REACH=3 ECO_ROUTE_EDGE_CUT=2.0)

# The longer round of runs top-14 to top-16, on the RTL before the register
# reset mend, ran at commit 8942b51 (tapir_fbc-eco-stage and the targets
# after it): the round's repair with a whole route, then three fix stages,
# threshold swaps and a clock stage that names a clock net of that tree.
# It stays below and is no longer part of the flow.
TOP_ECO_RESULTS = $(BUILD)/results/asap7/tapir_fbc/eco
TOP_FIX_RESULTS = $(BUILD)/results/asap7/tapir_fbc/fix
TOP_FIX2_RESULTS = $(BUILD)/results/asap7/tapir_fbc/fix2
TOP_SWAP_RESULTS = $(BUILD)/results/asap7/tapir_fbc/swap
TOP_CLK3_RESULTS = $(BUILD)/results/asap7/tapir_fbc/clk3
TOP_FIX3_RESULTS = $(BUILD)/results/asap7/tapir_fbc/fix3
TOP_ROUND_RESULTS = $(BUILD)/results/asap7/tapir_fbc/round
TOP_ROUND2_RESULTS = $(BUILD)/results/asap7/tapir_fbc/round2
ECO_ROUTE_END_ITERATION ?= $(TOP_ROUTE_END_ITERATION)

# A route of the ECO round (eco_route.tcl) and the flow's final report and
# GDS after it: flow variant, route log, final log, results folder,
# threads, eco_route.tcl's settings
define eco_route_and_finish
	@$(orfs_top_route) NUM_CORES=$(5) run RUN_SCRIPT=flow/tapir_fbc/eco_route.tcl \
	  RUN_LOG_NAME_STEM=$(2) FLOW_VARIANT=$(1) $(6) ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) \
	  > $(BUILD)/tapir_fbc/$(2).log 2>&1 \
	  || { grep -h "ERROR\|Error" $(BUILD)/tapir_fbc/$(2).log; exit 1; }
	@grep -h "FLW-0994\|FLW-0917\|DRT-0199" $(BUILD)/tapir_fbc/$(2).log || true
	@cp $(4)/6_1_fill.sdc $(4)/6_final.sdc
	@$(orfs_top_route) NUM_CORES=$(5) FLOW_VARIANT=$(1) do-6_report do-gds > $(BUILD)/tapir_fbc/$(3).log 2>&1 \
	  || { grep -h "ERROR\|Error" $(BUILD)/tapir_fbc/$(3).log; exit 1; }
endef

# The routed top that the round starts from
ECO_SOURCE ?= $(call results,tapir_fbc)

.PHONY: tapir_fbc-eco tapir_fbc-eco-first tapir_fbc-eco-round tapir_fbc-eco-round2 tapir_fbc-eco-round2-repair tapir_fbc-eco-round2-route tapir_fbc-eco-round-repair tapir_fbc-eco-round-route tapir_fbc-eco-stage tapir_fbc-eco-repair tapir_fbc-eco-route tapir_fbc-eco-fix \
  tapir_fbc-eco-fix-repair tapir_fbc-eco-fix-route tapir_fbc-eco-fix2-repair tapir_fbc-eco-fix2-route \
  tapir_fbc-eco-swap tapir_fbc-eco-clk3-repair tapir_fbc-eco-clk3-route tapir_fbc-eco-fix3-repair \
  tapir_fbc-eco-fix3-route
tapir_fbc-eco-first: tapir_fbc-final
	@scripts/flow/stamp $(STAMPS)/tapir_fbc.eco $(TOP_ROUND2_RESULTS)/6_final.gds \
	  -- $(STAMPS)/tapir_fbc.final flow/tapir_fbc/eco.tcl flow/tapir_fbc/eco_load.tcl flow/tapir_fbc/eco_route.tcl flow/tapir_fbc/edge_cut.tcl flow/tapir_fbc/edge_guides.tcl flow/tapir_fbc/clock_fix.tcl flow/tapir_fbc/port_buffers.tcl flow/tapir_fbc/path_pull.tcl flow/tapir_fbc/trunk_split.tcl flow/tapir_fbc/eco_swap.tcl flow/tapir_fbc/vt_swap.tcl flow/tapir_fbc/port_clock.tcl scripts/flow/port_registers.tcl scripts/flow/clock_arrival.tcl flow/tapir_fbc/config.mk flow/tapir_fbc/config_route.mk \
	     flow/tapir_fbc/grt_layers.tcl flow/tapir_fbc/grt_layers_after.tcl flow/tapir_fbc/rc.tcl flow/lib/rc.tcl $(TOP_SDCS) \
	     constraints/tapir_fbc.release.sdc flow/tapir_fbc/rules.mk \
	  -- $(MAKE) --no-print-directory tapir_fbc-eco-round tapir_fbc-eco-round2

# A repair part of the ECO round (eco.tcl): flow variant, source results,
# log stem, eco.tcl's settings. Its result is the repaired database that
# the next route part routes.
define eco_repair_stage
	@mkdir -p $(BUILD)/tapir_fbc/results
	@rm -f $(BUILD)/results/asap7/tapir_fbc/$(1)/6_*
	@$(orfs_top_route) NUM_CORES=$(TOP_ECO_THREADS) run RUN_SCRIPT=flow/tapir_fbc/eco.tcl RUN_LOG_NAME_STEM=$(3) FLOW_VARIANT=$(1) \
	  ECO_SOURCE=$(2) $(4) > $(BUILD)/tapir_fbc/$(3).log 2>&1 \
	  || { grep -h "ERROR\|Error" $(BUILD)/tapir_fbc/$(3).log; exit 1; }
	@grep -h "FLW-09[2-7]" $(BUILD)/tapir_fbc/$(3).log || true
endef

tapir_fbc-eco-round:
	@$(MAKE) --no-print-directory tapir_fbc-eco-round-repair
	@$(MAKE) --no-print-directory tapir_fbc-eco-round-route

ECO_ROUND_SETTINGS = ECO_EXTRA_SDC=constraints/tapir_fbc.release.sdc \
  ECO_PARASITICS=placement ECO_SETUP_REPAIR=0 ECO_KEEP_LAYER=M7 ECO_CLOCK_MOVES=0 \
  ECO_CLOCK_LOCAL="60 BUFx4_ASAP7_75t_L" ECO_PORT_DELAY="46.9 8 BUFx2_ASAP7_75t_R" ECO_INPUT_BUFFERS="10 20" \
  ECO_PATH_PULL="0 10 20" ECO_TRUNK_SPLIT="290 BUFx12f_ASAP7_75t_R" \
  ECO_VT_SWAP="15 100" ECO_SETUP_MARGIN=10 HOLD_SLACK_MARGIN=10

tapir_fbc-eco-round-repair:
	$(call eco_repair_stage,round,$(ECO_SOURCE),7_round,$(ECO_ROUND_SETTINGS))

# The round's route stops after its eighth round (iterations 0 to 7): in
# run top-16's last fix stage the rounds after the sixth took 36 violations
# to 31, and in run top-18's main route the fifth and sixth both left 56.
ECO_ROUTE_SETTINGS = ECO_ROUTE_SCOPE=touched ECO_ROUTE_SCAN_REACH=3 ECO_ROUTE_EDGE_CUT=2.0 ECO_ROUTE_EDGE_GUIDES=6.0
tapir_fbc-eco-round-route: ECO_ROUTE_END_ITERATION = 7
tapir_fbc-eco-round-route:
	$(call eco_route_and_finish,round,7_round_route,7_round_final,$(TOP_ROUND_RESULTS),$(TOP_FIX_ROUTE_THREADS),$(ECO_ROUTE_SETTINGS))

# The round of runs top-14 to top-16 (commit 8942b51). The parts can be run
# apart, each from the last one's database.
tapir_fbc-eco-stage:
	@$(MAKE) --no-print-directory tapir_fbc-eco-repair
	@$(MAKE) --no-print-directory tapir_fbc-eco-route
	@$(MAKE) --no-print-directory tapir_fbc-eco-fix

tapir_fbc-eco-repair:
	$(call eco_repair_stage,eco,$(ECO_SOURCE),7_eco,)

tapir_fbc-eco-route:
	$(call eco_route_and_finish,eco,7_eco_route,7_eco_final,$(TOP_ECO_RESULTS),$(TOP_ECO_ROUTE_THREADS),ECO_ROUTE_SCOPE=all)

tapir_fbc-eco-fix:
	@$(MAKE) --no-print-directory tapir_fbc-eco-fix-repair
	@$(MAKE) --no-print-directory tapir_fbc-eco-fix-route
	@$(MAKE) --no-print-directory tapir_fbc-eco-fix2-repair
	@$(MAKE) --no-print-directory tapir_fbc-eco-fix2-route
	@$(MAKE) --no-print-directory tapir_fbc-eco-swap
	@$(MAKE) --no-print-directory tapir_fbc-eco-clk3-repair
	@$(MAKE) --no-print-directory tapir_fbc-eco-clk3-route
	@$(MAKE) --no-print-directory tapir_fbc-eco-fix3-repair
	@$(MAKE) --no-print-directory tapir_fbc-eco-fix3-route

tapir_fbc-eco-fix-repair:
	$(call eco_repair_stage,fix,$(TOP_ECO_RESULTS),7_fix,ECO_CLOCK_MOVES=0 ECO_EXTRA_SDC=constraints/tapir_fbc.release.sdc)

tapir_fbc-eco-fix-route:
	$(call eco_route_and_finish,fix,7_fix_route,7_fix_final,$(TOP_FIX_RESULTS),$(TOP_FIX_ROUTE_THREADS),ECO_ROUTE_SCOPE=touched ECO_ROUTE_SCAN_REACH=3 ECO_ROUTE_EDGE_CUT=1.0)

# Clock fixes (clock_fix.tcl): register clock pins over 60 ps at the slow
# corner, the clock slew limit at TT, which the flow does not load, get a
# BUFx4 beside them; port registers more than 46.9 - 8 ps early get BUFx2
# delay buffers.
tapir_fbc-eco-fix2-repair:
	$(call eco_repair_stage,fix2,$(TOP_FIX_RESULTS),7_fix2,ECO_CLOCK_MOVES=0 ECO_EXTRA_SDC=constraints/tapir_fbc.release.sdc \
	  ECO_CLOCK_LOCAL="60 BUFx4_ASAP7_75t_L" ECO_PORT_DELAY="46.9 8 BUFx2_ASAP7_75t_R" ECO_SETUP_MARGIN=10 HOLD_SLACK_MARGIN=10)

tapir_fbc-eco-fix2-route:
	$(call eco_route_and_finish,fix2,7_fix2_route,7_fix2_final,$(TOP_FIX2_RESULTS),$(TOP_FIX_ROUTE_THREADS),ECO_ROUTE_SCOPE=touched ECO_ROUTE_SCAN_REACH=3 ECO_ROUTE_EDGE_CUT=1.0)

# Threshold swaps on a fix stage's route (eco_swap.tcl): to SLVT on the
# worst paths of up to 100 endpoints below 15 ps of setup slack at the slow
# corner; then the flow's final report and GDS. Flow variant, source
# results, log stem.
define eco_swap_stage
	@rm -f $(BUILD)/results/asap7/tapir_fbc/$(1)/6_*
	@$(orfs_top_route) NUM_CORES=2 run RUN_SCRIPT=flow/tapir_fbc/eco_swap.tcl RUN_LOG_NAME_STEM=$(3) FLOW_VARIANT=$(1) \
	  ECO_SOURCE=$(2) ECO_EXTRA_SDC=constraints/tapir_fbc.release.sdc ECO_VT_SWAP="15 100" \
	  > $(BUILD)/tapir_fbc/$(3).log 2>&1 \
	  || { grep -h "ERROR\|Error" $(BUILD)/tapir_fbc/$(3).log; exit 1; }
	@grep -h "FLW-0926\|^worst" $(BUILD)/tapir_fbc/$(3).log || true
	@cp $(BUILD)/results/asap7/tapir_fbc/$(1)/6_1_fill.sdc $(BUILD)/results/asap7/tapir_fbc/$(1)/6_final.sdc
	@$(orfs_top_route) NUM_CORES=$(TOP_FIX_ROUTE_THREADS) FLOW_VARIANT=$(1) do-6_report do-gds > $(BUILD)/tapir_fbc/$(3)_final.log 2>&1 \
	  || { grep -h "ERROR\|Error" $(BUILD)/tapir_fbc/$(3)_final.log; exit 1; }
endef

tapir_fbc-eco-swap:
	$(call eco_swap_stage,swap,$(TOP_FIX2_RESULTS),7_swap)

# Clock stage on the threshold swaps' route (flow variant clk3): the
# write-back encoder's clock net split at its 18 leaves, with a BUFx24 at
# their centroid and up to three BUFx4 delay buffers in front of it, as
# many as keep the slow corner's arrival at the leaves within 3 ps on
# placement estimates (eco_clock_split, clock_fix.tcl). Nothing is
# repaired. Only the touched nets are routed, and the route is extracted
# by the flow's final report, without a GDS, for the next fix stage.
tapir_fbc-eco-clk3-repair:
	$(call eco_repair_stage,clk3,$(TOP_SWAP_RESULTS),7_clk3,ECO_CLOCK_MOVES=0 ECO_EXTRA_SDC=constraints/tapir_fbc.release.sdc ECO_REPAIR=0 \
	  ECO_CLOCK_SPLIT="clknet_2_3_1_clk_core_regs BUFx24_ASAP7_75t_L BUFx4_ASAP7_75t_L 3 3")

tapir_fbc-eco-clk3-route:
	@$(orfs_top_route) NUM_CORES=$(TOP_FIX_ROUTE_THREADS) run RUN_SCRIPT=flow/tapir_fbc/eco_route.tcl \
	  RUN_LOG_NAME_STEM=7_clk3_route FLOW_VARIANT=clk3 ECO_ROUTE_SCOPE=touched ECO_ROUTE_SCAN_REACH=3 \
	  ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) > $(BUILD)/tapir_fbc/7_clk3_route.log 2>&1 \
	  || { grep -h "ERROR\|Error" $(BUILD)/tapir_fbc/7_clk3_route.log; exit 1; }
	@grep -h "FLW-0994\|FLW-0917\|DRT-0199" $(BUILD)/tapir_fbc/7_clk3_route.log || true
	@cp $(TOP_CLK3_RESULTS)/6_1_fill.sdc $(TOP_CLK3_RESULTS)/6_final.sdc
	@$(orfs_top_route) NUM_CORES=$(TOP_FIX_ROUTE_THREADS) FLOW_VARIANT=clk3 do-6_report > $(BUILD)/tapir_fbc/7_clk3_final.log 2>&1 \
	  || { grep -h "ERROR\|Error" $(BUILD)/tapir_fbc/7_clk3_final.log; exit 1; }

# Third fix stage on the clock stage's extraction (flow variant fix3), with
# the second's settings, input buffers more than 20 um from their ports
# moved to them where a setup path from the port has less than 10 ps
# (port_buffers.tcl), and the swap stage's threshold swaps after the repair
# in the same session, so that they cost no route of their own
tapir_fbc-eco-fix3-repair:
	$(call eco_repair_stage,fix3,$(TOP_CLK3_RESULTS),7_fix3,ECO_CLOCK_MOVES=0 ECO_EXTRA_SDC=constraints/tapir_fbc.release.sdc \
	  ECO_CLOCK_LOCAL="60 BUFx4_ASAP7_75t_L" ECO_PORT_DELAY="46.9 8 BUFx2_ASAP7_75t_R" ECO_INPUT_BUFFERS="10 20" \
	  ECO_VT_SWAP="15 100" ECO_SETUP_MARGIN=10 HOLD_SLACK_MARGIN=10)

tapir_fbc-eco-fix3-route:
	$(call eco_route_and_finish,fix3,7_fix3_route,7_fix3_final,$(TOP_FIX3_RESULTS),$(TOP_FIX_ROUTE_THREADS),ECO_ROUTE_SCOPE=touched ECO_ROUTE_SCAN_REACH=3 ECO_ROUTE_EDGE_CUT=1.0)


# Loops in a saved database's clock tree (port_clock_loops): fails on any.
# The ECO round runs the same check after its clock moves.
CLOCK_LOOPS_ODB ?= $(BUILD)/tapir_fbc/results/7_eco.odb
.PHONY: tapir_fbc-clock-loops
tapir_fbc-clock-loops:
	CLOCK_LOOPS_ODB=$(CLOCK_LOOPS_ODB) openroad -no_init -no_splash -threads 1 -exit scripts/flow/clock_loops.tcl

# Timing and clock reports of one stage, at both corners
tapir_fbc-reports:
	@$(call orfs_run,tapir_fbc,scripts/flow/report_timing.tcl,$(REPORT_STEM)_timing) FLOW_VARIANT=$(VARIANT) \
	  STAGE_ODB=$(STAGE).odb CHECK_SDC=constraints/tapir_fbc.func.sdc REPORT_FILE=$(BUILD)/tapir_fbc/$(REPORT_STEM)_timing.rpt \
	  > $(BUILD)/tapir_fbc/$(REPORT_STEM)_timing.log 2>&1
	@$(call orfs_run,tapir_fbc,scripts/flow/clock_report.tcl,$(REPORT_STEM)_clock) FLOW_VARIANT=$(VARIANT) \
	  STAGE_ODB=$(STAGE).odb CHECK_SDC=constraints/tapir_fbc.func.sdc REPORT_FILE=$(BUILD)/tapir_fbc/$(REPORT_STEM)_clock.rpt \
	  > $(BUILD)/tapir_fbc/$(REPORT_STEM)_clock.log 2>&1
	@grep -h "^worst\|^tns" $(BUILD)/tapir_fbc/$(REPORT_STEM)_timing.rpt
	@grep -h "insertion delay\|partition" $(BUILD)/tapir_fbc/$(REPORT_STEM)_clock.rpt

# Constraints and taps on the placed top, by the sign-off command
.PHONY: tapir_fbc-early
tapir_fbc-early: tapir_fbc-place-stage
	signoff run signoff/tapir_fbc.toml --early $(call results,tapir_fbc)/3_place.odb \
	  --out $(BUILD)/signoff/tapir_fbc.early -j $(NUM_CORES)

# Layout picture of a stage, for the documents: make tapir_fbc-picture STAGE=2_floorplan
STAGE ?= 3_place
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CURDIR)/$(FBC_DEC_VIEW_DIR)/fbc_dec.lef

.PHONY: tapir_fbc-picture
tapir_fbc-picture:
	PICTURE_ODB=$(call results,tapir_fbc)/$(STAGE).odb PICTURE_DEF=$(BUILD)/tapir_fbc/$(STAGE).def \
	  openroad -no_init -no_splash -exit flow/tapir_fbc/def.tcl > $(BUILD)/tapir_fbc/$(STAGE)_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/tapir_fbc/picture.py \
	  -rd def=$(CURDIR)/$(BUILD)/tapir_fbc/$(STAGE).def -rd lefs="$(PICTURE_LEFS)" \
	  -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$(CURDIR)/$(BUILD)/tapir_fbc/$(STAGE).png
