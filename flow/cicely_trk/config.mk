# ======================================================================
# config.mk
# Flow settings of the array top
# ======================================================================

TOP_FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW_DIR := $(abspath $(TOP_FLOW_DIR)/../common)

export DESIGN_NAME          = cicely_trk
export DESIGN_NICKNAME      = cicely_trk
export PLATFORM             = asap7

# ----------------------------------------------------------------------
# Netlist, constraints, macros and corners
# ----------------------------------------------------------------------

# LEVEL_BUILD, LEVEL_SDC, LANE_ABSTRACT_DIR and LANE_GDS come from the
# Makefile.
export SYNTH_NETLIST_FILES  = $(LEVEL_BUILD)/synth.v
export SDC_FILE             = $(LEVEL_SDC)

export SRAM_LEF             = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB             = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS      = $(SRAM_LEF) $(LANE_ABSTRACT_DIR)/trk_lane.lef
export ADDITIONAL_GDS       = $(LANE_GDS)

export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_ABSTRACT_DIR)/trk_lane_slow.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_ABSTRACT_DIR)/trk_lane_fast.lib
export ADDITIONAL_LIBS      = $(SRAM_LIB) $(LANE_ABSTRACT_DIR)/trk_lane_slow.lib

export NUM_CORES           ?= 4
export SKIP_REPORT_METRICS  = 1

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

export PLACE_SITE           = asap7sc7p5t
export TOP_CHANNEL          = 10.0
export TOP_CHANNEL_LIMIT    = 12.0
export TOP_STRIP            = 45.0
export TOP_MARGIN           = 4.0
export TOP_CORE_INSET       = 1.08
export SRAM_GAP             = 4.0

export PRE_FLOORPLAN_TCL    = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL        = $(TOP_FLOW_DIR)/io.tcl
export POST_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/macro_place.tcl
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(COMMON_FLOW_DIR)/power_check.tcl

export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08

export SKIP_VT_SWAP         = 1
export SKIP_CRIT_VT_SWAP    = 1

export MIN_ROUTING_LAYER    = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER    = M7

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# At 0.60 the dump collector packed the crossing of the central channel
# with the lane 2/3 channel and global routing overflowed there. The
# top's own cells fill under a tenth of the free core, so room is not
# short.
export PLACE_DENSITY        = 0.45
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_FLOW_DIR)/place_timing.tcl

export SCAN_CHAINS_CORE     = 2
export SCAN_CHAINS_RING     = 1
export SCAN_ENABLE_FANOUT   = 24

export TNS_END_PERCENT      = 100
export HOLD_SLACK_MARGIN    = 10
export SETUP_SLACK_MARGIN   = 0

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The trunk and H-tree are placed by the hook.
export PRE_CTS_TCL          = $(TOP_FLOW_DIR)/clock_tree.tcl
export CTS_BUFFERS          = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUFFERS)} \
                              -max_skew 40 -max_slew 60 -apply_ndr full

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(TOP_FLOW_DIR)/post_cts.tcl

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export FASTROUTE_TCL        = $(TOP_FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW_DIR)/global_route.tcl
export DETAILED_ROUTE_END_ITERATION = 40

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW_DIR)/final_report.tcl
