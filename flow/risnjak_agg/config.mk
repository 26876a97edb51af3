# risnjak_agg layout settings

export DESIGN_NAME = risnjak_agg
export DESIGN_NICKNAME = risnjak_agg
export PLATFORM = asap7

export TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/risnjak_agg
include $(PROJECT_ROOT)/flow/common/platform.mk

# Inputs
export SDC_FILE = $(PROJECT_ROOT)/constraints/risnjak_agg_func.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ASAP7_USE_VT = $(CELL_VT)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)
export SET_RC_TCL = $(TOP_FLOW_DIR)/set_rc.tcl
export LAYER_PARASITICS_FILE = $(SET_RC_TCL)

# Floorplan
export FLOORPLAN_DATA = $(TOP_BUILD_DIR)/floorplan.tcl
-include $(TOP_BUILD_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export SCAN_KEEP_PATTERNS = u_core_rst_seen.* u_lite_rst_seen.*
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/slices.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/channel_rows.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# Clock tree
# The slices' timing views carry their internal insertion delay, which the tree builder balances the top's own
# registers against, so these land inside the window of the slices' registers.
export CTS_ARGS = -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export MIN_CLK_ROUTING_LAYER = M6
export HOLD_SLACK_MARGIN = 15

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
