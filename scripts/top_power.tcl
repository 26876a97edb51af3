# Power of the routed top with its eight slices, flat, under one workload's activity

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design risnjak_agg

set slices [get_cells -filter "ref_name == agg_slice" *]
if {[llength $slices] != 8} {
  puts "POWER ERROR found [llength $slices] instances of agg_slice, not 8"
  exit 1
}

# Parasitics
read_spef $::env(POWER_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(POWER_SLICE_SPEF)
}
report_parasitic_annotation

# The port budgets of the SDC pick their reference register by clock arrival,
# so the tree counts as built before it is read.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

report_power -digits 6

# Each slice's share, in watts. Memories count as macros, as in the groups above.
foreach slice $slices {
  set standard 0.0
  set macros 0.0
  set cells 0
  foreach cell [get_cells [get_full_name $slice]/*] {
    set total [lindex [sta::instance_power $cell] 3]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      set macros [expr {$macros + $total}]
    } else {
      set standard [expr {$standard + $total}]
      incr cells
    }
  }
  puts [format "SLICE %s cells %d standard %.6e macros %.6e" [get_full_name $slice] $cells $standard $macros]
}
