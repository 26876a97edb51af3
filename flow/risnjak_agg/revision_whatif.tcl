# Slack of each REVISION bit's read data register with its tie as it is and with the other value, at one
# corner. A bit whose other value misses timing cannot change in metal alone.

source [file join [file dirname [info script]] revision_ties.tcl]

set ::clock_tree_built 1
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
source $::env(SET_RC_TCL)
read_spef $::env(REPORT_SPEF)
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

set property [expr {$::env(PATH_DELAY) eq "max" ? "slack_max" : "slack_min"}]
puts [format "%-3s %-5s %-32s %10s %10s" bit value tie now other]
dict for {bit tie} [revision_ties] {
  set value [tie_value $tie]
  set tie_pin [get_pins [$tie getName]/[[[output_iterm $tie] getMTerm] getName]]
  set endpoint [get_pins [format {u_ctrl_regs.resp_rdata\[%d\]$_DFFE_PP_/D} $bit]]
  if {![llength $tie_pin] || ![llength $endpoint]} {
    error "revision what-if: no pin for bit $bit"
  }
  set now [get_property $endpoint $property]
  set_case_analysis [expr {1 - $value}] $tie_pin
  set other [get_property $endpoint $property]
  unset_case_analysis $tie_pin
  puts [format "%-3d %-5d %-32s %10.1f %10.1f" $bit $value [$tie getName] $now $other]
}
