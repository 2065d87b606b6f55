name,figure,value
caraway_ice,bench_keyslots_beats_checked,8
caraway_ice,bench_keyslots_commits_in_turn,60
caraway_ice,bench_pending_bursts,72
caraway_ice,bench_pending_high_first,72
caraway_ice,bench_pending_polled_after,0
caraway_ice,bench_quarter_xts_mbps,17731
caraway_ice,bench_rate_ccm128_flow_mbps,5818
caraway_ice,bench_rate_ccm256_flow_mbps,4267
caraway_ice,bench_rate_xts128_flow_mbps,25600
caraway_ice,bench_rate_xts256_flow_mbps,18184
caraway_ice,bench_rate_xts256_lane_mbps,18257
caraway_ice,bench_readpair_pairs,320
caraway_ice,bench_readpair_read_data_checked,3200
caraway_ice,bench_readpair_spacing0,40
caraway_ice,bench_readpair_spacing1,40
caraway_ice,bench_rekey_beats_checked,375
caraway_ice,bench_rekey_busy_retries,361
caraway_ice,bench_rekey_count,150
caraway_ice,bench_rekey_open_commits,50
caraway_ice,bench_rekey_records_checked,150
caraway_ice,bench_rekey_stalled_commits,89
caraway_ice,bench_reset_sweep_carried,18
caraway_ice,bench_reset_sweep_carried_lost,9
caraway_ice,bench_reset_sweep_lost,21
caraway_ice,bench_reset_sweep_refused,0
caraway_ice,bench_ring_refusals,83
caraway_ice,bench_tablehold_beats_checked,20
caraway_ice,bench_tablehold_cases,10
caraway_ice,bench_tablehold_reached,10
caraway_ice,bench_window_end_ns,16178
caraway_ice,bench_window_start_ns,9237
caraway_ice,bench_xts_mbps,70796
caraway_ice,cell_area_um2,2896.8
caraway_ice,core_area_um2,85667.9
caraway_ice,die_area_um2,86002.5
caraway_ice,excepted_endpoints,8252
caraway_ice,exceptions,33
caraway_ice,hold_slack_ns,0.011445
caraway_ice,max_delays_ns,1
caraway_ice,multicycles,3
caraway_ice,period_ns,1
caraway_ice,power_mw,111.268
caraway_ice,setup_slack_ns,0.068463
caraway_ice,synth_cells,12479
caraway_ice,timed_endpoints,29238
caraway_ice,wire_length_um,286199
caraway_ice-eco,bench_quarter_xts_mbps,17731
caraway_ice-eco,bench_rate_ccm128_flow_mbps,5818
caraway_ice-eco,bench_rate_ccm256_flow_mbps,4267
caraway_ice-eco,bench_rate_xts128_flow_mbps,25600
caraway_ice-eco,bench_rate_xts256_flow_mbps,18184
caraway_ice-eco,bench_rate_xts256_lane_mbps,18257
caraway_ice-eco,bench_reset_sweep_carried,23
caraway_ice-eco,bench_reset_sweep_carried_lost,5
caraway_ice-eco,bench_reset_sweep_lost,20
caraway_ice-eco,bench_reset_sweep_refused,0
caraway_ice-eco,bench_ring_refusals,66
caraway_ice-eco,bench_window_end_ns,16178
caraway_ice-eco,bench_window_start_ns,9237
caraway_ice-eco,bench_xts_mbps,70796
caraway_ice-eco,cell_area_um2,3134.09
caraway_ice-eco,core_area_um2,85667.9
caraway_ice-eco,die_area_um2,86002.5
caraway_ice-eco,excepted_endpoints,8240
caraway_ice-eco,exceptions,33
caraway_ice-eco,hold_slack_ns,0.007705
caraway_ice-eco,max_delays_ns,1
caraway_ice-eco,multicycles,3
caraway_ice-eco,period_ns,1
caraway_ice-eco,power_mw,114.687
caraway_ice-eco,setup_slack_ns,0.032693
caraway_ice-eco,synth_cells,12429
caraway_ice-eco,timed_endpoints,29193
caraway_ice-eco,wire_length_um,274152
ice_lane,bench_cycles,9311
ice_lane,bench_window_end_ns,8474
ice_lane,bench_window_start_ns,1544
ice_lane,bench_xts_mbps,17713
ice_lane,cell_area_um2,5232.38
ice_lane,core_area_um2,14176.1
ice_lane,die_area_um2,14257.1
ice_lane,excepted_endpoints,15516
ice_lane,exceptions,17
ice_lane,hold_slack_ns,0.011254
ice_lane,multicycles,3
ice_lane,period_ns,1
ice_lane,power_mw,20.8171
ice_lane,setup_slack_ns,0.020119
ice_lane,synth_cells,26620
ice_lane,timed_endpoints,55682
ice_lane,wire_length_um,269642
ice_lane-eco,bench_cycles,9311
ice_lane-eco,bench_window_end_ns,8275
ice_lane-eco,bench_window_start_ns,1345
ice_lane-eco,bench_xts_mbps,17713
ice_lane-eco,cell_area_um2,5513.78
ice_lane-eco,core_area_um2,14176.1
ice_lane-eco,die_area_um2,14257.1
ice_lane-eco,excepted_endpoints,15510
ice_lane-eco,exceptions,17
ice_lane-eco,hold_slack_ns,0.009879
ice_lane-eco,multicycles,3
ice_lane-eco,period_ns,1
ice_lane-eco,power_mw,21.6011
ice_lane-eco,setup_slack_ns,0.037798
ice_lane-eco,synth_cells,26616
ice_lane-eco,timed_endpoints,55789
ice_lane-eco,wire_length_um,257437
