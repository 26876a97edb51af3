# Setup timing of a routed level at a trial clock period, at one corner, on its extracted parasitics. The SDC
# is the level's own with the periods replaced; prints the worst and total negative slack, the count of
# endpoints that miss, the worst endpoints and the worst hold slack.

set ::clock_tree_built 1
foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_db $::env(TRIAL_ODB)
source $::env(TRIAL_RC)
read_spef $::env(TRIAL_SPEF)
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  puts [format "TRIAL clock %s period %.1f ps" [get_name $clock] [get_property $clock period]]
}
report_wns -digits 1
report_tns -digits 1
set missing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
puts "TRIAL setup_violating_endpoints [llength $missing]"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Endpoints that miss, counted by the register array they belong to (the name up to its first index)
set groups {}
foreach path $missing {
  set name [get_full_name [get_property $path endpoint]]
  regsub {\[.*$} $name {} group
  regsub {\$.*$} $group {} group
  dict incr groups $group
}
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  puts "TRIAL missing $count $group"
}
