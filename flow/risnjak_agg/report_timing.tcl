# Timing and cell count of a saved stage at the slow corner

set ::clock_tree_built 0

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
if {$::env(REPORT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
# The parasitics come before the constraints, because the port budgets pick
# their reference register by the clock arrivals at the time the SDC is read.
source $::env(SET_RC_TCL)
switch $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction { read_spef $::env(REPORT_SPEF) }
  default { error "unknown parasitics $::env(REPORT_PARASITICS)" }
}
read_sdc $::env(TOP_SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  source [file join [file dirname [info script]] planned_latency.tcl]
}

# Own cells
set cells 0
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    incr registers
  }
}
puts "top cells: $cells, of them registers: $registers"

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
