# Timing repair on the routed top, with extracted parasitics at both corners, in two passes: the first
# repairs on the router's database, the second, on the first one's result and its own extraction, takes
# what the new wires changed. ECO_PASS says which.

source $::env(SCRIPTS_DIR)/load.tcl
set pass $::env(ECO_PASS)
load_design [expr {$pass == 1 ? "5_route_pre_eco.odb" : "5_route.odb"}] 5_route.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Parasitics of the routed top as sign-off extracts them, read at each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The port budgets pick their reference register on the extracted arrivals.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
puts "eco pass $pass before:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells as routed, and the nets of each
set before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set nets_before [$inst getName] [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] ? [[$iterm getNet] getName] : [continue]}
  }]
}

# Repair
remove_fillers
global_route -start_incremental

# Port registers to the mean clock arrival, on the extracted clock nets
source $::env(TOP_FLOW_DIR)/port_clock_balance.tcl

# Plain buffers only. The kit's delay cells slow down 2.8 times from FF to SS behind the descriptor ports'
# long wires, where those paths have room for 3.4 times, and a plain buffer about 2 times; the top's rows
# have room for the extra cells.
set_dont_use [get_lib_cells */HB*]

if {$pass == 1} {
  source $::env(TOP_FLOW_DIR)/eco_repair.tcl
} else {
  source $::env(TOP_FLOW_DIR)/eco_trim.tcl
}

detailed_placement
check_placement -verbose

# Every net of a new, resized or moved cell is routed again.
set nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# A removed buffer leaves its input net with the loads of its output net. Fillers, which have no nets,
# are taken out and put back whole.
set removed 0
dict for {name names} $nets_before {
  if {[$block findInst $name] ne "NULL" || ![llength $names]} {
    continue
  }
  incr removed
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set nets $net_name $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, $removed removed, [dict size $nets] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: pass $pass done"
