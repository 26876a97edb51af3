# agg_slice, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Mode
# Scan enable is held low in functional operation. Its switching is timed in
# shift mode, at the 10 ns shift clock.
set_case_analysis 0 [get_ports scan_en]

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
# Every port is registered on both sides. The top's registers run from 25 ps
# early to 45 ps late against the slice's mean arrival. The top keeps 314 ps of
# an input's cycle and 334 ps of an output's, and at least 40 ps of its own
# delay on each for hold.
set spine_inputs [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival clk] -max 359 $spine_inputs
set_input_delay {*}[at_mean_arrival clk] -min 15 $spine_inputs
set_output_delay {*}[at_mean_arrival clk] -max 359 [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min -5 [all_outputs]
