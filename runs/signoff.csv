name,figure,value
agg_slice,bench_bist_cycles,5137
agg_slice,bench_lone_node_latency_cycles,210
agg_slice,bench_mac_lanes,32
agg_slice,bench_spacing_close_node_cycles,74.29
agg_slice,bench_spacing_close_window_end_ns,4172
agg_slice,bench_spacing_close_window_start_ns,3434
agg_slice,bench_spacing_node_cycles,64
agg_slice,bench_spacing_window_end_ns,3270
agg_slice,bench_spacing_window_start_ns,1908
agg_slice,bench_spread_node_cycles,68.96
agg_slice,bench_spread_window_end_ns,5863
agg_slice,bench_spread_window_start_ns,2196
agg_slice,bench_sustained_drain_cycles,235
agg_slice,bench_sustained_fill_cycles,593
agg_slice,bench_sustained_node_cycles,64
agg_slice,bench_sustained_window_end_ns,14516
agg_slice,bench_sustained_window_start_ns,3353
agg_slice,bench_virus_node_cycles,64
agg_slice,bench_virus_window_end_ns,4489
agg_slice,bench_virus_window_start_ns,1857
agg_slice,cell_area_um2,6930.43
agg_slice,core_area_um2,25136
agg_slice,die_area_um2,25827.2
agg_slice,excepted_endpoints,0
agg_slice,exceptions,1
agg_slice,hold_slack_ns,0.007342
agg_slice,period_ns,0.709
agg_slice,power_mw,66.1625
agg_slice,setup_slack_ns,0.023479
agg_slice,synth_cells,40449
agg_slice,timed_endpoints,47592
agg_slice,wire_length_um,332672
agg_slice_r1_1,bench_bist_cycles,5137
agg_slice_r1_1,bench_lone_node_latency_cycles,209
agg_slice_r1_1,bench_mac_lanes,32
agg_slice_r1_1,bench_spacing_close_node_cycles,74.29
agg_slice_r1_1,bench_spacing_close_window_end_ns,4172
agg_slice_r1_1,bench_spacing_close_window_start_ns,3434
agg_slice_r1_1,bench_spacing_node_cycles,64
agg_slice_r1_1,bench_spacing_window_end_ns,3270
agg_slice_r1_1,bench_spacing_window_start_ns,1908
agg_slice_r1_1,bench_spread_node_cycles,68.96
agg_slice_r1_1,bench_spread_window_end_ns,5863
agg_slice_r1_1,bench_spread_window_start_ns,2196
agg_slice_r1_1,bench_sustained_drain_cycles,235
agg_slice_r1_1,bench_sustained_fill_cycles,593
agg_slice_r1_1,bench_sustained_node_cycles,64
agg_slice_r1_1,bench_sustained_window_end_ns,14516
agg_slice_r1_1,bench_sustained_window_start_ns,3353
agg_slice_r1_1,bench_virus_node_cycles,64
agg_slice_r1_1,bench_virus_window_end_ns,4489
agg_slice_r1_1,bench_virus_window_start_ns,1857
agg_slice_r1_1,cell_area_um2,6996.56
agg_slice_r1_1,core_area_um2,25136
agg_slice_r1_1,die_area_um2,25827.2
agg_slice_r1_1,excepted_endpoints,0
agg_slice_r1_1,exceptions,1
agg_slice_r1_1,hold_slack_ns,0.006952
agg_slice_r1_1,period_ns,0.709
agg_slice_r1_1,power_mw,66.1643
agg_slice_r1_1,setup_slack_ns,0.023477
agg_slice_r1_1,synth_cells,40449
agg_slice_r1_1,timed_endpoints,47592
agg_slice_r1_1,wire_length_um,333011
agg_slice_r1_3,bench_bist_cycles,5139
agg_slice_r1_3,bench_lone_node_latency_cycles,211
agg_slice_r1_3,bench_mac_lanes,32
agg_slice_r1_3,bench_spacing_close_node_cycles,74.29
agg_slice_r1_3,bench_spacing_close_window_end_ns,4177
agg_slice_r1_3,bench_spacing_close_window_start_ns,3439
agg_slice_r1_3,bench_spacing_node_cycles,64
agg_slice_r1_3,bench_spacing_window_end_ns,3275
agg_slice_r1_3,bench_spacing_window_start_ns,1913
agg_slice_r1_3,bench_spread_node_cycles,68.96
agg_slice_r1_3,bench_spread_window_end_ns,5870
agg_slice_r1_3,bench_spread_window_start_ns,2203
agg_slice_r1_3,bench_sustained_drain_cycles,235
agg_slice_r1_3,bench_sustained_fill_cycles,593
agg_slice_r1_3,bench_sustained_node_cycles,64
agg_slice_r1_3,bench_sustained_window_end_ns,14522
agg_slice_r1_3,bench_sustained_window_start_ns,3360
agg_slice_r1_3,bench_virus_node_cycles,64.02
agg_slice_r1_3,bench_virus_window_end_ns,4499
agg_slice_r1_3,bench_virus_window_start_ns,1867
agg_slice_r1_3,cell_area_um2,6996.56
agg_slice_r1_3,core_area_um2,25136
agg_slice_r1_3,die_area_um2,25827.2
agg_slice_r1_3,excepted_endpoints,0
agg_slice_r1_3,exceptions,1
agg_slice_r1_3,hold_slack_ns,0.006952
agg_slice_r1_3,period_ns,0.709
agg_slice_r1_3,power_mw,66.1328
agg_slice_r1_3,setup_slack_ns,0.023477
agg_slice_r1_3,synth_cells,40449
agg_slice_r1_3,timed_endpoints,47592
agg_slice_r1_3,wire_length_um,333011
risnjak_agg,bench_bist_cycles,5137
risnjak_agg,bench_lone_node_latency_cycles,210
risnjak_agg,bench_mac_lanes,32
risnjak_agg,bench_spacing_close_node_cycles,74.29
risnjak_agg,bench_spacing_close_window_end_ns,4172
risnjak_agg,bench_spacing_close_window_start_ns,3434
risnjak_agg,bench_spacing_node_cycles,64
risnjak_agg,bench_spacing_window_end_ns,3270
risnjak_agg,bench_spacing_window_start_ns,1908
risnjak_agg,bench_spread_node_cycles,68.96
risnjak_agg,bench_spread_window_end_ns,5863
risnjak_agg,bench_spread_window_start_ns,2196
risnjak_agg,bench_sustained_drain_cycles,235
risnjak_agg,bench_sustained_fill_cycles,593
risnjak_agg,bench_sustained_node_cycles,64
risnjak_agg,bench_sustained_window_end_ns,14516
risnjak_agg,bench_sustained_window_start_ns,3353
risnjak_agg,bench_virus_node_cycles,64
risnjak_agg,bench_virus_window_end_ns,4489
risnjak_agg,bench_virus_window_start_ns,1857
risnjak_agg,cell_area_um2,11841
risnjak_agg,core_area_um2,43795.5
risnjak_agg,die_area_um2,264541
risnjak_agg,excepted_endpoints,86
risnjak_agg,exceptions,24
risnjak_agg,hold_slack_ns,0.003892
risnjak_agg,max_delays_ns,17.127
risnjak_agg,node_update_lane_cycles,2048
risnjak_agg,period_ns,0.709
risnjak_agg,power_mw,565.173
risnjak_agg,setup_slack_ns,0.009897
risnjak_agg,synth_cells,50260
risnjak_agg,timed_endpoints,89490
risnjak_agg,wire_length_um,1.6658e+06
risnjak_agg_r1_1,bench_bist_cycles,5137
risnjak_agg_r1_1,bench_lone_node_latency_cycles,209
risnjak_agg_r1_1,bench_mac_lanes,32
risnjak_agg_r1_1,bench_spacing_close_node_cycles,74.29
risnjak_agg_r1_1,bench_spacing_close_window_end_ns,4172
risnjak_agg_r1_1,bench_spacing_close_window_start_ns,3434
risnjak_agg_r1_1,bench_spacing_node_cycles,64
risnjak_agg_r1_1,bench_spacing_window_end_ns,3270
risnjak_agg_r1_1,bench_spacing_window_start_ns,1908
risnjak_agg_r1_1,bench_spread_node_cycles,68.96
risnjak_agg_r1_1,bench_spread_window_end_ns,5863
risnjak_agg_r1_1,bench_spread_window_start_ns,2196
risnjak_agg_r1_1,bench_sustained_drain_cycles,235
risnjak_agg_r1_1,bench_sustained_fill_cycles,593
risnjak_agg_r1_1,bench_sustained_node_cycles,64
risnjak_agg_r1_1,bench_sustained_window_end_ns,14516
risnjak_agg_r1_1,bench_sustained_window_start_ns,3353
risnjak_agg_r1_1,bench_virus_node_cycles,64
risnjak_agg_r1_1,bench_virus_window_end_ns,4489
risnjak_agg_r1_1,bench_virus_window_start_ns,1857
risnjak_agg_r1_1,cell_area_um2,12032.1
risnjak_agg_r1_1,core_area_um2,43795.5
risnjak_agg_r1_1,die_area_um2,264541
risnjak_agg_r1_1,excepted_endpoints,86
risnjak_agg_r1_1,exceptions,24
risnjak_agg_r1_1,hold_slack_ns,0.004964
risnjak_agg_r1_1,max_delays_ns,17.127
risnjak_agg_r1_1,node_update_lane_cycles,2048
risnjak_agg_r1_1,period_ns,0.709
risnjak_agg_r1_1,power_mw,565.203
risnjak_agg_r1_1,setup_slack_ns,0.010746
risnjak_agg_r1_1,synth_cells,50025
risnjak_agg_r1_1,timed_endpoints,89490
risnjak_agg_r1_1,wire_length_um,1.67305e+06
risnjak_agg_r1_2,bench_bist_cycles,5137
risnjak_agg_r1_2,bench_lone_node_latency_cycles,209
risnjak_agg_r1_2,bench_mac_lanes,32
risnjak_agg_r1_2,bench_spacing_close_node_cycles,74.29
risnjak_agg_r1_2,bench_spacing_close_window_end_ns,4172
risnjak_agg_r1_2,bench_spacing_close_window_start_ns,3434
risnjak_agg_r1_2,bench_spacing_node_cycles,64
risnjak_agg_r1_2,bench_spacing_window_end_ns,3270
risnjak_agg_r1_2,bench_spacing_window_start_ns,1908
risnjak_agg_r1_2,bench_spread_node_cycles,68.96
risnjak_agg_r1_2,bench_spread_window_end_ns,5863
risnjak_agg_r1_2,bench_spread_window_start_ns,2196
risnjak_agg_r1_2,bench_sustained_drain_cycles,235
risnjak_agg_r1_2,bench_sustained_fill_cycles,593
risnjak_agg_r1_2,bench_sustained_node_cycles,64
risnjak_agg_r1_2,bench_sustained_window_end_ns,14516
risnjak_agg_r1_2,bench_sustained_window_start_ns,3353
risnjak_agg_r1_2,bench_virus_node_cycles,64
risnjak_agg_r1_2,bench_virus_window_end_ns,4489
risnjak_agg_r1_2,bench_virus_window_start_ns,1857
risnjak_agg_r1_2,cell_area_um2,12032.1
risnjak_agg_r1_2,core_area_um2,43795.5
risnjak_agg_r1_2,die_area_um2,264541
risnjak_agg_r1_2,excepted_endpoints,86
risnjak_agg_r1_2,exceptions,24
risnjak_agg_r1_2,hold_slack_ns,0.004964
risnjak_agg_r1_2,max_delays_ns,17.127
risnjak_agg_r1_2,node_update_lane_cycles,2048
risnjak_agg_r1_2,period_ns,0.709
risnjak_agg_r1_2,power_mw,565.203
risnjak_agg_r1_2,setup_slack_ns,0.012391
risnjak_agg_r1_2,synth_cells,49993
risnjak_agg_r1_2,timed_endpoints,89490
risnjak_agg_r1_2,wire_length_um,1.67307e+06
risnjak_agg_r1_3,bench_bist_cycles,5139
risnjak_agg_r1_3,bench_lone_node_latency_cycles,211
risnjak_agg_r1_3,bench_mac_lanes,32
risnjak_agg_r1_3,bench_spacing_close_node_cycles,74.29
risnjak_agg_r1_3,bench_spacing_close_window_end_ns,4177
risnjak_agg_r1_3,bench_spacing_close_window_start_ns,3439
risnjak_agg_r1_3,bench_spacing_node_cycles,64
risnjak_agg_r1_3,bench_spacing_window_end_ns,3275
risnjak_agg_r1_3,bench_spacing_window_start_ns,1913
risnjak_agg_r1_3,bench_spread_node_cycles,68.96
risnjak_agg_r1_3,bench_spread_window_end_ns,5870
risnjak_agg_r1_3,bench_spread_window_start_ns,2203
risnjak_agg_r1_3,bench_sustained_drain_cycles,235
risnjak_agg_r1_3,bench_sustained_fill_cycles,593
risnjak_agg_r1_3,bench_sustained_node_cycles,64
risnjak_agg_r1_3,bench_sustained_window_end_ns,14522
risnjak_agg_r1_3,bench_sustained_window_start_ns,3360
risnjak_agg_r1_3,bench_virus_node_cycles,64.02
risnjak_agg_r1_3,bench_virus_window_end_ns,4499
risnjak_agg_r1_3,bench_virus_window_start_ns,1867
risnjak_agg_r1_3,cell_area_um2,12136.9
risnjak_agg_r1_3,core_area_um2,43795.5
risnjak_agg_r1_3,die_area_um2,264541
risnjak_agg_r1_3,excepted_endpoints,86
risnjak_agg_r1_3,exceptions,23
risnjak_agg_r1_3,hold_slack_ns,0.010192
risnjak_agg_r1_3,max_delays_ns,17.127
risnjak_agg_r1_3,node_update_lane_cycles,2048
risnjak_agg_r1_3,period_ns,0.709
risnjak_agg_r1_3,power_mw,567.172
risnjak_agg_r1_3,setup_slack_ns,0.002234
risnjak_agg_r1_3,synth_cells,49916
risnjak_agg_r1_3,timed_endpoints,106586
risnjak_agg_r1_3,wire_length_um,1.62831e+06
