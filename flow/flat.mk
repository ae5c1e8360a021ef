# Flat timing across the hierarchy, in sta from each level's netlist and parasitics

# Settings for scripts/flat/run, passed only where they are set. An empty
# top SPEF is a setting too: with FLAT_DEVELOPMENT=1 the top goes unannotated.
FLAT_SETTINGS = FLAT_SOURCE FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST \
  FLAT_TOP_SPEF_SLOW FLAT_TOP_SPEF_FAST FLAT_BLOCK_SPEF_SLOW FLAT_BLOCK_SPEF_FAST \
  FLAT_CORNERS FLAT_MODES FLAT_DEVELOPMENT FLAT_TIMEOUT \
  FLAT_SETUP_LIMIT_PS FLAT_HOLD_LIMIT_PS FLAT_UNANNOTATED_LIMIT
flat_env = $(strip env FLOW_HOME=$(FLOW_HOME) $(foreach setting,$(FLAT_SETTINGS), \
  $(if $(filter undefined,$(origin $(setting))),,$(setting)='$($(setting))')))

.PHONY: flat-timing flat-timing-bad clock-skew clock-skew-bad flat-development-netlist

flat-timing:
	$(flat_env) scripts/flat/run timing

flat-timing-bad:
	$(flat_env) scripts/flat/run_bad timing

clock-skew:
	$(flat_env) scripts/flat/run skew

clock-skew-bad:
	$(flat_env) scripts/flat/run_bad skew

# Netlist of the placed top for development runs before the top is routed,
# with a SPEF of the placement estimate, which stands in for extraction:
#   make flat-timing FLAT_SOURCE=flow FLAT_TOP_NETLIST=build/flat/dev/tapir_fbc.v \
#     FLAT_TOP_SPEF_SLOW= FLAT_TOP_SPEF_FAST= FLAT_DEVELOPMENT=1
# or FLAT_TOP_SPEF_SLOW=build/flat/dev/tapir_fbc_estimate.spef, and the same
# for the fast corner, without FLAT_DEVELOPMENT.
FLAT_DEVELOPMENT_ODB ?= $(call results,tapir_fbc)/3_place.odb

flat-development-netlist:
	@mkdir -p build/flat/dev
	env FLAT_ODB=$(FLAT_DEVELOPMENT_ODB) FLAT_VERILOG=build/flat/dev/tapir_fbc.v \
	  FLAT_ESTIMATE_SPEF=build/flat/dev/tapir_fbc_estimate.spef FLAT_RC=flow/tapir_fbc/rc.tcl FLOW_HOME=$(FLOW_HOME) \
	  FLAT_LIBS="$$($(call orfs,fbc_dec) print-SLOW_LIB_FILES | sed 's/^[^:]*: //') $(FBC_DEC_VIEW_DIR)/fbc_dec_slow.lib" \
	  openroad -no_init -no_splash -exit -threads 1 scripts/flat/write_netlist.tcl > build/flat/dev/write_netlist.log 2>&1
