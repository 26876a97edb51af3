# Placement and scan stitching

export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains are stitched by location after the first global placement
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 2

# Setup repair after detailed placement, so that placed timing counts
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_repair.tcl
