# Release 1.1 on the slice's 1.0 database: spare groups in free sites, their tie nets routed, the rest as it was

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Cells as they stand, and their placement status
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

source $::env(ECO_FLOW_DIR)/eco_spares.tcl

# Only the new cells move into free sites
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_r1_1_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco r1_1: done"
