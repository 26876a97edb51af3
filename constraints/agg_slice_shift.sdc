# agg_slice, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clock from the tester on the core clock pin
create_clock -name clk -period 10000 [get_ports clk]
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

# Ports
# Shift reaches the slice's ports through the top's registers on the same
# tree, so only the period differs from the functional mode. Each side takes
# half the shift period, and hold keeps the functional minimums. scan_en has
# no case analysis here, so its switching into every SE pin is timed at this
# clock.
set spine_inputs [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival clk] -max 5000 $spine_inputs
set_input_delay {*}[at_mean_arrival clk] -min 15 $spine_inputs
set_output_delay {*}[at_mean_arrival clk] -max 5000 [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min -5 [all_outputs]
