# Tapir-FBC top level

# Design
export PLATFORM         = asap7
export DESIGN_NAME      = tapir_fbc
export DESIGN_NICKNAME  = tapir_fbc
RTL_DIR                ?= rtl
# The partition is a hardened macro: its RTL stays out, and synthesis takes
# fbc_dec from its Liberty view as a black box.
export VERILOG_FILES    = $(filter-out $(RTL_DIR)/fbc_dec%.sv $(RTL_DIR)/fbc_pbuf_ram.sv, \
                            $(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE         = constraints/tapir_fbc.flow.sdc
export FLOW_SDC_FILE    = constraints/tapir_fbc.flow.sdc

# Layer decoder partition views
FBC_DEC_VIEWS          ?= $(WORK_HOME)/fbc_dec/views
export ADDITIONAL_LEFS  = $(FBC_DEC_VIEWS)/fbc_dec.lef
export ADDITIONAL_LIBS  = $(FBC_DEC_VIEWS)/fbc_dec_slow.lib
export ADDITIONAL_GDS   = $(FBC_DEC_VIEWS)/fbc_dec.gds

# Libraries and corners
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(FBC_DEC_VIEWS)/fbc_dec_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(FBC_DEC_VIEWS)/fbc_dec_fast.lib
export LAYER_PARASITICS_FILE = flow/tapir_fbc/rc.tcl

# Synthesis
export CORNER           = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS       = -noabc
export ADDER_MAP_FILE   =
# Logic behind the ports has about half the cycle, since the outside takes
# 375 to 470 ps, and ABC does not see port delays: it maps for 450 ps.
export ABC_CLOCK_PERIOD_IN_PS = 450

# Floorplan
export PRE_FLOORPLAN_TCL  = flow/tapir_fbc/outline.tcl
export FOOTPRINT_TCL      = flow/tapir_fbc/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/tapir_fbc/scan_swap.tcl
export PDN_TCL            = flow/tapir_fbc/pdn.tcl
export MACRO_PLACE_HALO   = 1.0 1.0
export MACRO_ROWS_HALO_X  = 1.0
# Rows stop at least 0.2 um short of a partition's 1 um halo. The core
# grid's straps end at their last via, and a rail within 0.06 um of the halo
# got none: in run top-8 the VSS rails at y 27.0 um (below u_dec6) and
# 252.18 um (above u_dec2) crossed no strap, and sign-off read 31.2% of drop
# on VSS there.
export MACRO_ROWS_HALO_Y  = 1.2
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# Placement
export PLACE_DENSITY      = 0.55
# Timing-driven placement rebuffers nets without regard to the strips'
# regions, and stopped on a port buffer's net (RSZ-2008, build/t5c): the
# placement's own repair follows instead.
export GPL_TIMING_DRIVEN  = 0
export POST_GLOBAL_PLACE_TCL = flow/tapir_fbc/scan_stitch.tcl
# Repair puts some buffers of the long nets over a partition, up to 34 um
# from the nearest row, beyond the placer's default reach of 100 rows.
export DETAIL_PLACEMENT_ARGS = -max_displacement {27 45}
export PRE_DETAIL_PLACE_TCL  = flow/tapir_fbc/strips_release.tcl
export POST_DETAIL_PLACE_TCL = flow/tapir_fbc/place_repair.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = flow/tapir_fbc/clock.tcl
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# Reports
export SKIP_REPORT_METRICS = 1
