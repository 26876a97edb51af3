# risnjak_agg scan shift (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clock pins at the shift rate, in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name s_axil_aclk -period 10000 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# scan_en is free, as in the slice's shift constraints: the tester raises it for shift and lowers it for
# capture, so its wires into every SE pin, clock gate and slice are timed here, at the shift clock, with the
# budget of the other core inputs.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Ports
# Every port but the two reset pins gets half the shift period on the clock of its domain.
set core [at_mean_arrival clk]
set lite [at_mean_arrival s_axil_aclk]
set core_in [get_ports {s_axis_load_tvalid s_axis_load_tdata[*] s_axis_load_tlast s_axis_desc_tvalid
                        s_axis_desc_tdata[*] s_axis_desc_tuser[*] s_axis_desc_tlast m_axis_emb_tready scan_en scan_in[*]}]
set core_out [get_ports {s_axis_load_tready s_axis_desc_tready m_axis_emb_tvalid m_axis_emb_tdata[*]
                         m_axis_emb_tuser[*] m_axis_emb_tlast scan_out[*]}]
set lite_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                        s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid
                         s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$lite -max 5000 $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max 5000 $lite_out
set_output_delay {*}$lite -min 0 $lite_out

# Reset pins
# Each reset pin only clears its own two-stage synchronizer, which asserts at once and releases on a clock edge,
# so the pin is asynchronous and has no input delay. Bound its wire to the shift period, and drop the hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports s_axil_aresetn]
set_false_path -hold -from [get_ports s_axil_aresetn]

# Reset crossings
# A reset synchronizer's output falls with its pin, at no clock edge, and a sync_2ff carries it into the
# other domain. Bound the wire into that first stage to the shift period and drop its hold check.
set core_seen [get_pins -hierarchical {u_core_rst_seen.stage*/D}]
set lite_seen [get_pins -hierarchical {u_lite_rst_seen.stage*/D}]
set_max_delay -ignore_clock_latency 10000 -to $core_seen
set_false_path -hold -to $core_seen
set_max_delay -ignore_clock_latency 10000 -to $lite_seen
set_false_path -hold -to $lite_seen
