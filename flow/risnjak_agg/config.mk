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
# Port buffers are plain buffers. Left to choose, the placer took the weakest delay cell for all 666.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# Clock tree
# The slices' timing views carry their internal insertion delay, which the tree builder balances the top's own
# registers against. It lands them some 20 ps ahead of the slices' register window, and moving them later
# into the window cost more hold cells on the paths out of the slices than it saved anywhere.
export SLICE_PIN_SPREAD = 15
# The tree is built from LVT buffers. Left to choose, the tree builder took RVT ones on the current netlist,
# and the whole tree came out about 100 ps later, past the 640 ps insertion limit at the slice registers.
export CTS_ARGS = -apply_ndr half -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# The ECO brings the port registers within PORT_CLOCK_WINDOW ps of the mean clock arrival (sign-off: 5% of
# the period, 35.45 ps), keeping their clock slew at SS under PORT_CLOCK_SLEW ps.
export PORT_CLOCK_WINDOW = 20
export PORT_CLOCK_SLEW = 70
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export MIN_CLK_ROUTING_LAYER = M6
export HOLD_SLACK_MARGIN = 8
# The ECO tries the delay cells on paths under ECO_SETUP_TRIM ps of setup as buffers, keeping hold at
# ECO_HOLD_FLOOR ps or more at every corner. With both corners loaded the port budgets take another
# reference register than sign-off's one-corner sessions, and the ECO read input paths up to 6 ps better.
export ECO_SETUP_TRIM = 12
export ECO_HOLD_FLOOR = 3

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The sign-off run measures the drop from the bumps, so the flow's own analysis, which stops on the
# platform's M8 and M9 without resistance, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# GDS: the slice's layout holds its SRAMs, whose cells are empty in the kit
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
