# Synthesis of an ECO's patched RTL with gatesyn. The settings are those of tools/synth.tcl, which stays as
# release 1.0 built with it, and in addition the release number keeps a module and a tie cell per bit.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports

set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A constant read at REVISION would fold into the read-data mux and leave no cell for a metal-only change to
# rewire. Kept with its ports, the module hands the mux sixteen wires, each from a tie cell of its own.
set_keep_hierarchy -ports revision_id
set_tie_cells -per_port

read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# Instantiated clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cell_usage.txt
report_checks -path_count 20 -group_path_count 5 > $out/reports/checks.txt
report_wns > $out/reports/wns.txt

write_netlist -flat -paths $out/synth.v
