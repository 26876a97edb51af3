# After the tree

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrivals of the slice pins and of s_axil_aclk
source $::env(TOP_FLOW_DIR)/slice_clock_pins.tcl
source $::env(TOP_FLOW_DIR)/balance_lite_clock.tcl
detailed_placement

# Scan chains by leaf
source $::env(TOP_FLOW_DIR)/scan_leaf_order.tcl

# Port budgets count from the mean clock arrival, so the constraints are read again on the final tree.
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/clock_report.tcl
source $::env(TOP_FLOW_DIR)/hold_report.tcl

repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min
