# After the tree

# Port budgets count from the mean clock arrival, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/balance_lite_clock.tcl
detailed_placement
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/clock_report.tcl

repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min
