# risnjak_agg functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 709 [get_ports clk]
create_clock -name s_axil_aclk -period 1418 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan shift is off in functional mode, so the scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Feature and weight load stream
set core [at_mean_arrival clk]
set load_in [get_ports {s_axis_load_tvalid s_axis_load_tdata[*] s_axis_load_tlast}]
set_input_delay {*}$core -max 285 $load_in
set_input_delay {*}$core -min 0 $load_in
set_output_delay {*}$core -max 285 [get_ports s_axis_load_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_load_tready]

# Descriptor stream
set desc_in [get_ports {s_axis_desc_tvalid s_axis_desc_tdata[*] s_axis_desc_tuser[*] s_axis_desc_tlast}]
set_input_delay {*}$core -max 355 $desc_in
set_input_delay {*}$core -min 0 $desc_in
set_output_delay {*}$core -max 355 [get_ports s_axis_desc_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_desc_tready]

# Result stream
set emb_out [get_ports {m_axis_emb_tvalid m_axis_emb_tdata[*] m_axis_emb_tuser[*] m_axis_emb_tlast}]
set_output_delay {*}$core -max 285 $emb_out
set_output_delay {*}$core -min 0 $emb_out
set_input_delay {*}$core -max 285 [get_ports m_axis_emb_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_emb_tready]

# Scan ports, idle in this mode
set_input_delay {*}$core -max 355 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 355 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# The tester reads scan_out only in shift mode, where the shift constraints time it at 10 ns. Before the
# stitch, the slice's own scan output drives the port here with its whole clock tree in front of it.
set_false_path -to [get_ports {scan_out[*]}]
# scan_in enters the slices' chains as the RTL connects them and reaches only scan inputs, which a low
# scan_en deselects; the testbench toggles scan_in through every functional test. The shift mode times it
# at 10 ns, and here it keeps that mode's bound of half a shift period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# AXI4-Lite
set lite [at_mean_arrival s_axil_aclk]
set lite_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                        s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                         s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$lite -max 640 $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max 640 $lite_out
set_output_delay {*}$lite -min 0 $lite_out
set_output_delay {*}$lite -max 709 [get_ports irq]
set_output_delay {*}$lite -min 0 [get_ports irq]

# The ready outputs are also gated by the core reset. When that reset is released on a clk edge, the front
# still holds its ready registers low until core_rst_seen_n, a s_axil_aclk register, follows two lite cycles
# later, so the release never reaches the ports, and only the reset's asynchronous assertion does.
set_false_path -from [get_cells {u_core_rst.rst_n*}] -to [get_ports {s_axil_awready s_axil_wready s_axil_arready}]

# The core reset also gates the three stream handshakes. Its release on a clk edge never reaches these ports,
# because the gated handshake registers are held at 0 by their unit's own reset copy when the synchronizer
# output rises (an RTL assertion checks this in every simulation), so only the asynchronous assertion does.
set_false_path -from [get_cells {u_core_rst.rst_n*}] -to [get_ports {s_axis_load_tready s_axis_desc_tready m_axis_emb_tvalid}]

# Each slice's rst_n pin is its column's reset copy gated by the core reset in the same way. The copy is
# still low whenever the synchronizer output rises (an RTL assertion checks it), so the release never passes
# the gate.
set_false_path -from [get_cells {u_core_rst.rst_n*}] -through [get_pins {g_slice*.u_slice/rst_n}]

# Reset pins
# Each reset pin only clears its own two-stage synchronizer, which asserts at once and releases on a clock edge,
# so the pin is asynchronous and has no input delay. Bound its wire to one period of its clock, and drop the
# hold check.
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1418 -from [get_ports s_axil_aresetn]
set_false_path -hold -from [get_ports s_axil_aresetn]

# Reset crossings
# A reset synchronizer's output falls with its pin, at no clock edge, and a sync_2ff carries it into the
# other domain. Bound the wire into that first stage to one clk period and drop its hold check.
set core_seen [get_pins -hierarchical {u_core_rst_seen.stage*/D}]
set lite_seen [get_pins -hierarchical {u_lite_rst_seen.stage*/D}]
set_max_delay -ignore_clock_latency 709 -to $core_seen
set_false_path -hold -to $core_seen
set_max_delay -ignore_clock_latency 709 -to $lite_seen
set_false_path -hold -to $lite_seen
