# After the tree: port budgets count from the mean clock arrival, so the
# constraints are read again before timing is repaired

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Chains again, leaf by leaf
set scan_order_by_leaf 1
source [file join [file dirname [info script]] scan_stitch.tcl]

estimate_parasitics -placement

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
