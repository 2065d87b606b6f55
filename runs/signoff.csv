name,figure,value
caraway_ice,bench_quarter_xts_mbps,17731
caraway_ice,bench_rate_ccm128_flow_mbps,5818
caraway_ice,bench_rate_ccm256_flow_mbps,4267
caraway_ice,bench_rate_xts128_flow_mbps,25600
caraway_ice,bench_rate_xts256_flow_mbps,18184
caraway_ice,bench_rate_xts256_lane_mbps,18257
caraway_ice,bench_reset_sweep_carried,24
caraway_ice,bench_reset_sweep_carried_lost,4
caraway_ice,bench_reset_sweep_lost,20
caraway_ice,bench_reset_sweep_refused,0
caraway_ice,bench_ring_refusals,66
caraway_ice,bench_window_end_ns,16158
caraway_ice,bench_window_start_ns,9217
caraway_ice,bench_xts_mbps,70796
caraway_ice,cell_area_um2,2923.51
caraway_ice,core_area_um2,85667.9
caraway_ice,die_area_um2,86002.5
caraway_ice,excepted_endpoints,358
caraway_ice,exceptions,8
caraway_ice,hold_slack_ns,0.01035
caraway_ice,max_delays_ns,1
caraway_ice,period_ns,1
caraway_ice,power_mw,114.281
caraway_ice,setup_slack_ns,0.020306
caraway_ice,synth_cells,12053
caraway_ice,timed_endpoints,17081
caraway_ice,wire_length_um,265595
ice_lane,bench_cycles,9311
ice_lane,bench_window_end_ns,8275
ice_lane,bench_window_start_ns,1345
ice_lane,bench_xts_mbps,17713
ice_lane,cell_area_um2,5458.31
ice_lane,core_area_um2,14176.1
ice_lane,die_area_um2,14257.1
ice_lane,excepted_endpoints,0
ice_lane,exceptions,2
ice_lane,hold_slack_ns,0.009373
ice_lane,period_ns,1
ice_lane,power_mw,21.593
ice_lane,setup_slack_ns,0.043827
ice_lane,synth_cells,25681
ice_lane,timed_endpoints,32121
ice_lane,wire_length_um,255716
