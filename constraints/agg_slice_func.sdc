# agg_slice, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Drivers and loads at the spine
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Spine ports
# Every port is registered on both sides, so the cycle from a spine register
# to a slice register is split in half and each side keeps 354.5 ps.
set spine_inputs [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival clk] -max 354.5 $spine_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $spine_inputs
set_output_delay {*}[at_mean_arrival clk] -max 354.5 [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [all_outputs]

# Scan enable
# scan_en changes only between shift and capture, and the tester holds it
# for at least one 10 ns shift cycle before the launch edge, so its paths
# get four core cycles (2.8 ns) to settle into 12,000 flip-flops.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
