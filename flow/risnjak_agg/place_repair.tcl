# Setup repair on the placed top, against the planned clock arrivals

source $::env(LAYER_PARASITICS_FILE)
source $::env(TOP_FLOW_DIR)/planned_latency.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
source $::env(TOP_FLOW_DIR)/spine_columns.tcl
