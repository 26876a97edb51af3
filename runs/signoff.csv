name,figure,value
agg_slice,all_levels_cells,40124
agg_slice,bench_bist_cycles,5137.0
agg_slice,bench_lone_node_latency_cycles,210.0
agg_slice,bench_mac_lanes,32.0
agg_slice,bench_max_bist_cycles,5137.0
agg_slice,bench_max_lone_node_latency_cycles,210.0
agg_slice,bench_max_mac_lanes,32.0
agg_slice,bench_max_spacing_close_node_cycles,74.29
agg_slice,bench_max_spacing_close_window_end_ns,4172.0
agg_slice,bench_max_spacing_close_window_start_ns,3434.0
agg_slice,bench_max_spacing_node_cycles,64.0
agg_slice,bench_max_spacing_window_end_ns,3270.0
agg_slice,bench_max_spacing_window_start_ns,1908.0
agg_slice,bench_max_spread_node_cycles,68.96
agg_slice,bench_max_spread_window_end_ns,5863.0
agg_slice,bench_max_spread_window_start_ns,2196.0
agg_slice,bench_max_sustained_drain_cycles,235.0
agg_slice,bench_max_sustained_fill_cycles,593.0
agg_slice,bench_max_sustained_node_cycles,64.0
agg_slice,bench_max_sustained_window_end_ns,14516.0
agg_slice,bench_max_sustained_window_start_ns,3353.0
agg_slice,bench_max_virus_node_cycles,64.0
agg_slice,bench_max_virus_window_end_ns,4489.0
agg_slice,bench_max_virus_window_start_ns,1857.0
agg_slice,bench_min_bist_cycles,5137.0
agg_slice,bench_min_lone_node_latency_cycles,210.0
agg_slice,bench_min_mac_lanes,32.0
agg_slice,bench_min_spacing_close_node_cycles,74.29
agg_slice,bench_min_spacing_close_window_end_ns,4172.0
agg_slice,bench_min_spacing_close_window_start_ns,3434.0
agg_slice,bench_min_spacing_node_cycles,64.0
agg_slice,bench_min_spacing_window_end_ns,3270.0
agg_slice,bench_min_spacing_window_start_ns,1908.0
agg_slice,bench_min_spread_node_cycles,68.96
agg_slice,bench_min_spread_window_end_ns,5863.0
agg_slice,bench_min_spread_window_start_ns,2196.0
agg_slice,bench_min_sustained_drain_cycles,235.0
agg_slice,bench_min_sustained_fill_cycles,593.0
agg_slice,bench_min_sustained_node_cycles,64.0
agg_slice,bench_min_sustained_window_end_ns,14516.0
agg_slice,bench_min_sustained_window_start_ns,3353.0
agg_slice,bench_min_virus_node_cycles,64.0
agg_slice,bench_min_virus_window_end_ns,4489.0
agg_slice,bench_min_virus_window_start_ns,1857.0
agg_slice,bench_spacing_close_node_cycles,74.29
agg_slice,bench_spacing_close_window_end_ns,4172.0
agg_slice,bench_spacing_close_window_start_ns,3434.0
agg_slice,bench_spacing_node_cycles,64.0
agg_slice,bench_spacing_window_end_ns,3270.0
agg_slice,bench_spacing_window_start_ns,1908.0
agg_slice,bench_spread_node_cycles,68.96
agg_slice,bench_spread_window_end_ns,5863.0
agg_slice,bench_spread_window_start_ns,2196.0
agg_slice,bench_sustained_drain_cycles,235.0
agg_slice,bench_sustained_fill_cycles,593.0
agg_slice,bench_sustained_node_cycles,64.0
agg_slice,bench_sustained_window_end_ns,14516.0
agg_slice,bench_sustained_window_start_ns,3353.0
agg_slice,bench_virus_node_cycles,64.0
agg_slice,bench_virus_window_end_ns,4489.0
agg_slice,bench_virus_window_start_ns,1857.0
agg_slice,branches_percent,99.45945945945945
agg_slice,cell_area_um2,6930.42804
agg_slice,clock_arrival_clk_func_FF_ns,0.13601699162759545
agg_slice,clock_arrival_clk_func_SS_ns,0.256130251841929
agg_slice,clock_arrival_clk_func_TT_ns,0.17907399252065193
agg_slice,clock_arrival_clk_shift_FF_ns,0.13601699162759545
agg_slice,clock_arrival_clk_shift_SS_ns,0.256130251841929
agg_slice,clock_arrival_clk_shift_TT_ns,0.17907399252065193
agg_slice,clock_latency_ns,0.256130251841929
agg_slice,clock_power_mw,5.758839479199196
agg_slice,clock_skew_ns,0.03260400000000002
agg_slice,clock_slew_ps,26.83
agg_slice,combinational_power_mw,4.583664711110782
agg_slice,control_mutants_percent,95.0
agg_slice,core_area_um2,25136.03664
agg_slice,core_height_um,147.96
agg_slice,core_width_um,169.884
agg_slice,crossings,0
agg_slice,die_area_um2,25827.24528
agg_slice,die_height_um,150.12
agg_slice,die_width_um,172.044
agg_slice,drc_stock_markers,23228
agg_slice,drc_violations,0
agg_slice,excepted_endpoints,0
agg_slice,exceptions,1
agg_slice,hold_slack_func_FF_ns,0.007342
agg_slice,hold_slack_func_SS_ns,0.008722
agg_slice,hold_slack_func_TT_ns,0.011346
agg_slice,hold_slack_ns,0.007342
agg_slice,hold_slack_shift_FF_ns,0.007342
agg_slice,hold_slack_shift_SS_ns,0.008722
agg_slice,hold_slack_shift_TT_ns,0.011346
agg_slice,internal_power_mw,39.11870822341564
agg_slice,ir_drop_mv,4.2879999999999585
agg_slice,ir_drop_pct,0.680634920634914
agg_slice,leakage_power_mw,0.9515169266850545
agg_slice,lines_percent,99.38775510204081
agg_slice,logic_cells,40124
agg_slice,macro_area_um2,8730.12
agg_slice,macro_power_mw,42.72583746910095
agg_slice,mutants_percent,96.66666666666667
agg_slice,pad_power_mw,0.0
agg_slice,period_clk_ns,0.709
agg_slice,period_ns,0.709
agg_slice,placed_cells,47166
agg_slice,port_skew_ns,0.017367251841929
agg_slice,power_mw,66.16192171321639
agg_slice,registers,8958
agg_slice,router_violations,0
agg_slice,rtl_simulation_s,7.280000000000001
agg_slice,sequential_power_mw,13.093580053805454
agg_slice,setup_slack_func_FF_ns,0.213942
agg_slice,setup_slack_func_SS_ns,0.023479
agg_slice,setup_slack_func_TT_ns,0.176574
agg_slice,setup_slack_ns,0.023479
agg_slice,setup_slack_shift_FF_ns,4.253959
agg_slice,setup_slack_shift_SS_ns,3.424366
agg_slice,setup_slack_shift_TT_ns,3.963112
agg_slice,switching_power_mw,7.091696056352751
agg_slice,synth_cells,40449
agg_slice,timed_endpoints,47592
agg_slice,utilisation_pct,62.589829197511875
agg_slice,vias,451681
agg_slice,wire_capacitance_FF_pf,52.40246559597018
agg_slice,wire_capacitance_SS_pf,52.40246559597018
agg_slice,wire_capacitance_TT_pf,52.40246559597018
agg_slice,wire_length_M1_um,0.0
agg_slice,wire_length_M2_um,48302.727
agg_slice,wire_length_M3_um,86485.635
agg_slice,wire_length_M4_um,76445.005
agg_slice,wire_length_M5_um,66806.204
agg_slice,wire_length_M6_um,54632.592
agg_slice,wire_length_M7_um,0.0
agg_slice,wire_length_M8_um,0.0
agg_slice,wire_length_M9_um,0.0
agg_slice,wire_length_Pad_um,0.0
agg_slice,wire_length_um,332672.163
agg_slice,workload_energy_nj,312.0608416767558
agg_slice,workload_ns,4716.623
risnjak_agg,all_levels_cells,371421
risnjak_agg,bench_bist_cycles,5137.0
risnjak_agg,bench_lone_node_latency_cycles,210.0
risnjak_agg,bench_mac_lanes,32.0
risnjak_agg,bench_max_bist_cycles,5137.0
risnjak_agg,bench_max_lone_node_latency_cycles,210.0
risnjak_agg,bench_max_mac_lanes,32.0
risnjak_agg,bench_max_spacing_close_node_cycles,74.29
risnjak_agg,bench_max_spacing_close_window_end_ns,4172.0
risnjak_agg,bench_max_spacing_close_window_start_ns,3434.0
risnjak_agg,bench_max_spacing_node_cycles,64.0
risnjak_agg,bench_max_spacing_window_end_ns,3270.0
risnjak_agg,bench_max_spacing_window_start_ns,1908.0
risnjak_agg,bench_max_spread_node_cycles,68.96
risnjak_agg,bench_max_spread_window_end_ns,5863.0
risnjak_agg,bench_max_spread_window_start_ns,2196.0
risnjak_agg,bench_max_sustained_drain_cycles,235.0
risnjak_agg,bench_max_sustained_fill_cycles,593.0
risnjak_agg,bench_max_sustained_node_cycles,64.0
risnjak_agg,bench_max_sustained_window_end_ns,14516.0
risnjak_agg,bench_max_sustained_window_start_ns,3353.0
risnjak_agg,bench_max_virus_node_cycles,64.0
risnjak_agg,bench_max_virus_window_end_ns,4489.0
risnjak_agg,bench_max_virus_window_start_ns,1857.0
risnjak_agg,bench_min_bist_cycles,5137.0
risnjak_agg,bench_min_lone_node_latency_cycles,210.0
risnjak_agg,bench_min_mac_lanes,32.0
risnjak_agg,bench_min_spacing_close_node_cycles,74.29
risnjak_agg,bench_min_spacing_close_window_end_ns,4172.0
risnjak_agg,bench_min_spacing_close_window_start_ns,3434.0
risnjak_agg,bench_min_spacing_node_cycles,64.0
risnjak_agg,bench_min_spacing_window_end_ns,3270.0
risnjak_agg,bench_min_spacing_window_start_ns,1908.0
risnjak_agg,bench_min_spread_node_cycles,68.96
risnjak_agg,bench_min_spread_window_end_ns,5863.0
risnjak_agg,bench_min_spread_window_start_ns,2196.0
risnjak_agg,bench_min_sustained_drain_cycles,235.0
risnjak_agg,bench_min_sustained_fill_cycles,593.0
risnjak_agg,bench_min_sustained_node_cycles,64.0
risnjak_agg,bench_min_sustained_window_end_ns,14516.0
risnjak_agg,bench_min_sustained_window_start_ns,3353.0
risnjak_agg,bench_min_virus_node_cycles,64.0
risnjak_agg,bench_min_virus_window_end_ns,4489.0
risnjak_agg,bench_min_virus_window_start_ns,1857.0
risnjak_agg,bench_spacing_close_node_cycles,74.29
risnjak_agg,bench_spacing_close_window_end_ns,4172.0
risnjak_agg,bench_spacing_close_window_start_ns,3434.0
risnjak_agg,bench_spacing_node_cycles,64.0
risnjak_agg,bench_spacing_window_end_ns,3270.0
risnjak_agg,bench_spacing_window_start_ns,1908.0
risnjak_agg,bench_spread_node_cycles,68.96
risnjak_agg,bench_spread_window_end_ns,5863.0
risnjak_agg,bench_spread_window_start_ns,2196.0
risnjak_agg,bench_sustained_drain_cycles,235.0
risnjak_agg,bench_sustained_fill_cycles,593.0
risnjak_agg,bench_sustained_node_cycles,64.0
risnjak_agg,bench_sustained_window_end_ns,14516.0
risnjak_agg,bench_sustained_window_start_ns,3353.0
risnjak_agg,bench_virus_node_cycles,64.0
risnjak_agg,bench_virus_window_end_ns,4489.0
risnjak_agg,bench_virus_window_start_ns,1857.0
risnjak_agg,branches_percent,98.4375
risnjak_agg,cell_area_um2,11894.11614
risnjak_agg,clock_arrival_clk_func_FF_ns,0.36199064316012725
risnjak_agg,clock_arrival_clk_func_SS_ns,0.5664338879462708
risnjak_agg,clock_arrival_clk_func_TT_ns,0.4359787801932367
risnjak_agg,clock_arrival_clk_shift_FF_ns,0.36199064316012725
risnjak_agg,clock_arrival_clk_shift_SS_ns,0.5664338879462708
risnjak_agg,clock_arrival_clk_shift_TT_ns,0.4359787801932367
risnjak_agg,clock_arrival_s_axil_aclk_func_FF_ns,0.30230511428571427
risnjak_agg,clock_arrival_s_axil_aclk_func_SS_ns,0.5924274142857143
risnjak_agg,clock_arrival_s_axil_aclk_func_TT_ns,0.40863714285714287
risnjak_agg,clock_arrival_s_axil_aclk_shift_FF_ns,0.30230511428571427
risnjak_agg,clock_arrival_s_axil_aclk_shift_SS_ns,0.5924274142857143
risnjak_agg,clock_arrival_s_axil_aclk_shift_TT_ns,0.40863714285714287
risnjak_agg,clock_latency_ns,0.5924274142857143
risnjak_agg,clock_power_mw,12.758267784533928
risnjak_agg,clock_skew_ns,0.039120000000000044
risnjak_agg,clock_slew_ps,28.793
risnjak_agg,combinational_power_mw,2.068600993115667
risnjak_agg,control_mutants_percent,95.0
risnjak_agg,core_area_um2,43795.5498
risnjak_agg,core_height_um,60.21
risnjak_agg,core_width_um,727.38
risnjak_agg,crossings,4
risnjak_agg,die_area_um2,264540.8322
risnjak_agg,die_height_um,363.69
risnjak_agg,die_width_um,727.38
risnjak_agg,drc_stock_markers,776878
risnjak_agg,drc_violations,0
risnjak_agg,excepted_endpoints,54
risnjak_agg,exceptions,22
risnjak_agg,hold_slack_func_FF_ns,0.01096
risnjak_agg,hold_slack_func_SS_ns,0.034253
risnjak_agg,hold_slack_func_TT_ns,0.020707
risnjak_agg,hold_slack_ns,0.01096
risnjak_agg,hold_slack_shift_FF_ns,0.01096
risnjak_agg,hold_slack_shift_SS_ns,0.034253
risnjak_agg,hold_slack_shift_TT_ns,0.020707
risnjak_agg,internal_power_mw,27.286956398546064
risnjak_agg,ir_drop_mv,24.868000000000002
risnjak_agg,ir_drop_pct,3.9473015873015873
risnjak_agg,leakage_power_mw,0.42972510624300314
risnjak_agg,lines_percent,99.66461710452766
risnjak_agg,logic_cells,50429
risnjak_agg,macro_area_um2,206617.96224
risnjak_agg,macro_power_mw,529.2953737057311
risnjak_agg,max_delays_ns,12.126999999999999
risnjak_agg,mutants_percent,96.66666666666667
risnjak_agg,node_update_lane_cycles,2048.0
risnjak_agg,pad_power_mw,0.0
risnjak_agg,period_clk_ns,0.709
risnjak_agg,period_ns,0.709
risnjak_agg,period_s_axil_aclk_ns,1.418
risnjak_agg,placed_cells,80600
risnjak_agg,port_skew_ns,0.01574188794627085
risnjak_agg,power_mw,566.3080728413222
risnjak_agg,registers,17044
risnjak_agg,router_violations,0
risnjak_agg,rtl_simulation_s,7.104
risnjak_agg,sequential_power_mw,22.185830357955183
risnjak_agg,setup_slack_func_FF_ns,0.101444
risnjak_agg,setup_slack_func_SS_ns,-0.003105
risnjak_agg,setup_slack_func_TT_ns,0.071981
risnjak_agg,setup_slack_ns,-0.003105
risnjak_agg,setup_slack_shift_FF_ns,4.644743
risnjak_agg,setup_slack_shift_SS_ns,4.409204
risnjak_agg,setup_slack_shift_TT_ns,4.562951
risnjak_agg,switching_power_mw,9.296017693433102
risnjak_agg,synth_cells,50474
risnjak_agg,timed_endpoints,89490
risnjak_agg,utilisation_pct,499.1790759069316
risnjak_agg,vias,1045621
risnjak_agg,wire_capacitance_FF_pf,304.19224971787935
risnjak_agg,wire_capacitance_SS_pf,304.19224971787935
risnjak_agg,wire_capacitance_TT_pf,304.19224971787935
risnjak_agg,wire_length_M1_um,0.0
risnjak_agg,wire_length_M2_um,273235.346
risnjak_agg,wire_length_M3_um,264110.187
risnjak_agg,wire_length_M4_um,347097.33
risnjak_agg,wire_length_M5_um,222418.884
risnjak_agg,wire_length_M6_um,279856.076
risnjak_agg,wire_length_M7_um,300100.896
risnjak_agg,wire_length_M8_um,0.0
risnjak_agg,wire_length_M9_um,0.0
risnjak_agg,wire_length_Pad_um,0.0
risnjak_agg,wire_length_um,1686818.719
risnjak_agg,workload_energy_nj,2671.0616814490554
risnjak_agg,workload_ns,4716.623
