# Named paths of a routed top at one corner, with the routed length of named nets

set ::clock_tree_built 1
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
source $::env(SET_RC_TCL)
read_spef $::env(REPORT_SPEF)
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
foreach name $::env(PATH_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "net $name absent"
  } elseif {[$net getWire] eq "NULL"} {
    error "path report: $name has no wire"
  } else {
    puts [format "net %s %.1f um" $name [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]]
  }
}

foreach endpoint $::env(PATH_ENDPOINTS) {
  set pins [get_pins [string map {[ \\[ ] \\]} $endpoint]]
  if {![llength $pins]} {
    error "path report: no pin $endpoint"
  }
  report_checks -to $pins -path_delay $::env(PATH_DELAY) -format end -digits 1
  report_checks -to $pins -path_delay $::env(PATH_DELAY) -fields {fanout cap slew} -digits 1
}
