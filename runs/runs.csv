run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane_development_order_a,global route,,,,0,,
lane_development_order_b,global route,,,,0,,
lane_development_order_g,global route,,,,0,,
lane_development_place,placement,412.3,0.0,-10.4,0,,977
lane_development_clock,clock tree,320.8,0.0,-45.4,,,1093
lane_development_route,detailed route,323.5,0.0,-38.2,0,0,
lane_development_repair,repair round,338.6,0.0,9.5,,0,
lane_outline_77um,floorplan,,,,,,4987
lane_order_a_place,placement,67.0,0.0,-6.4,0,,5258
lane_order_b_place,placement,60.2,0.0,-6.7,0,,5271
lane_order_g_place,placement,41.6,0.0,-5.9,0,,
lane_sram_clocks_on_leaf,clock tree,0.1,0.0,6.3,,,5963
lane_clock,clock tree,21.4,0.0,6.5,,,5614
lane_route,detailed route,12.9,0.0,8.8,0,0,5688
top_south_pins_before,global route,,,,3,,
top_south_pins_after,global route,402.9,0.0,-12.0,0,,849
top_development_place,placement,384.2,0.0,-12.0,0,,869
lane_signoff_place,placement,51.6,0.0,-6.4,0,,5228
lane_signoff_clock,clock tree,26.1,0.0,6.2,,,5586
lane_signoff_route,detailed route,54.3,0.0,8.6,0,0,
lane_signoff_final,repair round,54.2,0.0,12.0,,0,5633
lane_full_signoff,sign-off,43.4,0.0,11.4,,0,5642
lane_layout_pins_off_straps,sign-off,30.0,0.0,11.5,,,5630
lane_layout_scan_enable,sign-off,30.0,0.0,11.5,,,5630
top_trial_place,placement,-375.7,-978.9,-7.2,0,,
top_trial_clock,clock tree,21.2,0.0,6.0,,,
top_trial_route,detailed route,,,,0,1653,
top_place,placement,-118.2,-637.6,-6.9,0,,
top_clock,clock tree,4.9,0.0,6.7,,,
top_route,detailed route,,,,0,1669,
lane_final_signoff,sign-off,54.9,0.0,11.6,,0,5633
top_upright_place,placement,26.4,0.0,-5.8,0,,2634
top_upright_clock,clock tree,-33.3,-60.7,6.8,,,
top_upright_route,detailed route,-31.2,-131.5,10.7,0,0,
top_upright_final,repair round,16.4,0.0,10.6,,0,3120
top_upright_layout_signoff,sign-off,21.3,0.0,10.0,,,3120
lane_gates_360_final,repair round,21.8,0.0,10.4,,0,5340
top_gates_360_final,repair round,34.7,0.0,9.6,,0,
lane_rows_350_final,repair round,69.4,0.0,11.4,,0,5377
top_rows_350_final,repair round,30.0,0.0,11.3,,24,3211
lane_rows_352_final,repair round,27.1,0.0,8.7,,0,5403
top_rows_352_final,repair round,15.7,0.0,11.5,,0,3078
lane_clean_acd88a2,sign-off,35.8,0.0,8.5,,0,5403
top_clean_acd88a2,sign-off,14.4,0.0,11.2,,0,2934
lane_grid_53f7f51_final,repair round,74.5,0.0,10.6,,0,5441
top_grid_53f7f51_final,repair round,53.6,0.0,10.1,,0,
lane_rsp_ready_500_dea8df8,final,55.2,0.0,10.3,,,
top_rsp_ready_500_dea8df8,final,-16.4,,9.5,,,
lane_rsp_ready_650_615b21f,final,36.5,0.0,10.5,,,
top_rsp_ready_650_615b21f,final,36.6,0.0,10.4,,,
bench-lane-mutants,mutants,,,,,,
bench-top-bench,mutants,,,,,,
bench-lane-mutants-seed2,mutants,,,,,,
bench-lane-top-extra,coverage,,,,,,
top_mesh_13p6_ir,ir,,,,,,
lane_power_dea8df8_final,repair round,55.2,0.0,10.3,,0,
lane_power_3fbc388_final,repair round,39.1,0.0,10.7,,0,5419
lane_power_3fbc388_timing,sign-off,49.2,0.0,10.1,,,
lane_power_f8e3e7b_final,repair round,35.8,0.0,8.4,,0,5457
lane_merged_319588c_final,final,31.0,0.0,8.9,,0,
top_merged_319588c_final,final,31.6,0.0,9.3,,0,
lane_power_f8e3e7b_timing,sign-off,43.5,0.0,8.6,,,
top_power_f8e3e7b_timing,sign-off,25.7,0.0,9.1,,,
bench2-lane-mutants,mutants,,,,,,
gatesim-armed,gatesim,,,,,,
lane_clean_535060a,sign-off,34.0,0.0,8.2,,0,5454
top_clean_535060a,sign-off,28.8,0.0,8.8,,0,3066
lane_clean_6059f78,sign-off,34.0,0.0,8.2,,0,5454
top_clean_6059f78,sign-off,28.8,0.0,8.8,,0,3066
ci_6059f78,ci,,,,,,
release-ice_lane,release,34.0,0.0,8.2,,0,5454
release-caraway_ice,release,28.8,0.0,8.8,,0,3066
guard_lane_place,placement,43.2,0.0,-6.5,,,5047
guard_top_place,placement,119.1,0.0,-5.6,,,2477
guard_lane_final,final,22.6,0.0,10.3,,0,5447
guard_top_final,final,46.1,0.0,8.5,,0,3129
guard-lane-timing,sign-off timing group,23.5,0.0,9.9,,,5447
lane_outline_fb5b4e0,final,36.2,0.0,10.0,,0,5458
top_outline_fb5b4e0,final,29.1,0.0,9.8,,0,
outline-lane-timing,sign-off,43.8,0.0,9.4,,,
outline-lane-drc,sign-off,,,,,0,
views_timing_e43d7a9,hand-off views,,,,,,
lane_release_1_0_1,sign-off,43.8,0.0,9.4,,0,5458
top_release_1_0_1,sign-off,20.3,0.0,10.3,,0,2924
lane_release_1_1,sign-off,36.9,0.0,9.9,,0,5473
top_release_1_1,sign-off,41.7,0.0,7.7,,0,3099
lane_release_1_2,sign-off,36.1,0.0,9.9,,0,5540
top_release_1_2,sign-off,30.0,0.0,7.7,,0,3134
lane_eco_entry_on_1_1,sign-off timing,-113.5,-1266.0,9.9,,,5473
top_eco_entry_on_1_1,sign-off timing,-218.3,-2988.0,7.7,,,3099
lane_eco_gates_at_drivers,sign-off,37.8,0.0,9.9,,0,5514
lane_release_1_2b,sign-off,37.8,0.0,9.9,,0,5514
top_release_1_2b,sign-off,32.7,0.0,7.7,,0,3134
lane_release_1_3,sign-off,44.3,0.0,9.9,,0,5240
top_release_1_3,sign-off,45.4,0.0,10.8,,0,2945
lane_release_1_4a,sign-off,20.1,0.0,11.3,,0,5232
top_release_1_4a,sign-off,69.4,0.0,11.4,,0,2897
lane_release_1_4,sign-off,20.1,0.0,11.3,,0,5232
top_release_1_4,sign-off,68.5,0.0,11.4,,0,2897
lane_release_1_4b,sign-off,20.1,0.0,11.3,,0,5232
top_release_1_4b,sign-off,68.5,0.0,11.4,,0,2897
