# Synthesis of one level with gatesyn, driven by the variables of tools/tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports

set_thread_count $::env(SYNTH_THREADS)

# Libraries: standard cells first, since the first file gives the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names and polarity, so that the checks against the RTL
# can pair every flip-flop of the netlist with one of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hardened blocks without a timing view yet stay as black boxes
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
link_design $top

# Instantiated clock gates stay, also those that the virus setting holds open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cell_usage.txt
report_design_area > $out/reports/area.txt
report_checks -path_count 20 -group_path_count 5 > $out/reports/checks.txt
report_wns > $out/reports/wns.txt
report_tns > $out/reports/tns.txt

write_netlist -flat $out/synth.v
