# ======================================================================
# config.mk
# Flow settings of the tracking lane
# ======================================================================

LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW_DIR := $(abspath $(LANE_FLOW_DIR)/../common)

export DESIGN_NAME          = trk_lane
export DESIGN_NICKNAME      = trk_lane
export PLATFORM             = asap7

# ----------------------------------------------------------------------
# Netlist, constraints and corners
# ----------------------------------------------------------------------

# The netlist comes from the project's own synthesis step, so the flow
# only copies it in. LEVEL_BUILD and LEVEL_SDC come from the Makefile.
export SYNTH_NETLIST_FILES  = $(LEVEL_BUILD)/synth.v
export SDC_FILE             = $(LEVEL_SDC)

export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES)

export NUM_CORES           ?= 4
export SKIP_REPORT_METRICS  = 1

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

export PLACE_SITE           = asap7sc7p5t
export LANE_UTILIZATION     = 0.58
export LANE_SHAPE_WIDTH     = 74
export LANE_SHAPE_HEIGHT    = 84
export LANE_MARGIN          = 1.08

export PRE_FLOORPLAN_TCL    = $(LANE_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL        = $(LANE_FLOW_DIR)/io.tcl
export POST_FLOORPLAN_TCL   = $(LANE_FLOW_DIR)/scan_swap.tcl
export PDN_TCL              = $(LANE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(COMMON_FLOW_DIR)/power_check.tcl

# Synthesis already chose sizes and thresholds, and the SLVT share is
# bounded, so the floorplan's early repair does no threshold swap.
export SKIP_VT_SWAP         = 1
export SKIP_CRIT_VT_SWAP    = 1

export MIN_ROUTING_LAYER    = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER    = M6

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1

export PRE_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/global_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_FLOW_DIR)/place_timing.tcl

export SCAN_CHAINS_CORE     = 3
export SCAN_CHAINS_RING     = 1
export SCAN_ENABLE_FANOUT   = 24

export TNS_END_PERCENT      = 100
export HOLD_SLACK_MARGIN    = 10
export SETUP_SLACK_MARGIN   = 0

# Slew is repaired 20% under the limit. The placement's timing repair
# left an INVx1 driving twelve scan enable inverters, which the flow's
# estimate put under 320 ps and sign-off's extraction at 338 ps.
export SLEW_MARGIN          = 20

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# A BUF tree with its skew bounded, so that the builder does not trade
# skew for slack. The divider gates stand beside clk_core, and the
# builder balances the gated branches against the core sinks.
export PRE_CTS_TCL          = $(LANE_FLOW_DIR)/cts.tcl
export CTS_BUFFERS          = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUFFERS)} \
                              -max_skew 30 -max_slew 60 -apply_ndr full

# The flow's own repair after the tree would run on the pre-tree port
# budgets, so the hook reads the constraints again and repairs there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(COMMON_FLOW_DIR)/post_cts.tcl

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW_DIR)/global_route.tcl
export DETAILED_ROUTE_END_ITERATION = 40

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(COMMON_FLOW_DIR)/final_report.tcl
