# Timing view of one corner and the abstract LEF of a hardened level
#
# Each corner is written in a session of its own, from constraints without
# set_driving_cell: with several corners loaded every view gets the slow
# clock-to-output, and the driving cell would be counted into every arc.

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_PARASITICS)
read_spef $::env(VIEW_SPEF)
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
