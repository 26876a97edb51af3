# A finished stage: its DEF, and timing at the slow corner

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
}
if {$::env(STAGE_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$::env(STAGE_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_PARASITICS)
estimate_parasitics -$::env(STAGE_PARASITICS)

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$::env(STAGE_CLOCKS) eq "propagated"} {
    report_clock_skew -digits 1
    report_clock_latency -digits 1
}
report_design_area
