run,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2
layout_01_first_placement,6_detail_place,0.034,0.000,-0.005,0,,31670
layout_02_scan_enable_across_clocks,6_detail_place,-1.028,-9813.363,-0.004,0,,31633
layout_03_upper_grid,6_detail_place,-1.029,-9812.554,-0.004,0,,31633
layout_04_repair_margin,6_detail_place,-1.021,-9761.560,-0.005,0,,31631
synthesis_lanes1,synthesis,-0.129,-30.280,,,,25914.7
synthesis_lanes2,synthesis,-0.151,-34.466,,,,29862.9
synthesis_lanes3,synthesis,-0.212,-54.618,,,,33743.3
backend_01_clock_tree,7_clock_tree,-0.032,-1.118,0.004,,,32436
backend_02_global_route,8_global_route,0.018,0.000,0.015,0,,32637
backend_03_detail_route,9_detail_route,0.017,0.000,0.009,0,0,32637
constraints_flow_false_paths,6_detail_place,0.039,0.000,-0.005,,,31841
backend_04_port_buffers,9_detail_route,0.018,0.000,0.012,0,0,32499
signoff_01_first_whole_run,9_detail_route,0.030,0.000,0.013,0,1956,32474
signoff_02_grid_with_m7,9_detail_route,0.034,0.000,0.009,0,0,32647
signoff_03_register_file_grid,9_detail_route,0.042,0.000,0.005,0,0,32525
layout_05_eco_stage,10_eco,0.031,0.000,0.006,0,0,32525
signoff_04_release,10_eco,0.033,0.000,0.011,0,0,32542
release_1_0,10_eco,0.033,0.000,0.011,0,0,32542
grade_1ghz_01_release_timing_placed,6_detail_place,-0.067,-11.712,,,,31963
grade_1ghz_01_release_timing_routed,10_eco,-0.078,-18.201,,,,32542
grade_1ghz_01_release_timing_control_900mhz,10_eco,0.033,0.000,,,,32542
grade_1ghz_02_first_layout,10_eco,0.025,0.000,0.009,0,0,32673
grade_1ghz_03_failing_ends_placed,6_detail_place,-0.014,-0.016,,,,32146
grade_1ghz_03_failing_ends_routed,10_eco,0.025,0.000,,,,32673
release_1_1_900mhz,10_eco,0.033,0.000,0.011,0,0,32542
release_1_1_1ghz,10_eco,0.025,0.000,0.009,0,0,32673
eco_abort_remaining_held_900mhz,10_eco,-0.061,,0.013,,0,
eco_abort_remaining_held_1ghz,10_eco,-0.112,,0.013,,0,
eco_abort_900mhz,10_eco,0.013,0.000,0.013,,0,
eco_abort_1ghz,10_eco,0.009,0.000,0.013,,0,
eco_abort_full_flow_900mhz,10_eco,0.022,0.000,0.010,,0,
eco_abort_full_flow_1ghz,10_eco,0.035,0.000,0.011,,0,
eco_abort_1ghz_pinned_order,10_eco,0.010,0.000,0.013,,0,
release_1_2_900mhz,10_eco,0.022,0.000,0.013,,0,
release_1_2_1ghz,10_eco,0.030,0.000,0.013,,0,
eco_abort_1ghz_old_order_seed1,10_eco,0.021,,0.012,,0,
eco_abort_1ghz_old_order_seed2,10_eco,0.026,,0.013,,0,
power_row_flags_900mhz,10_eco,0.045,0.000,0.013,,,
power_row_flags_1ghz,10_eco,0.026,0.000,0.011,,,
power_row_flags_slvt_900mhz,10_eco,0.029,0.000,0.007,,,
power_row_flags_slvt_1ghz,10_eco,0.017,0.000,0.009,,,
power_row_flags_slvt_scan_900mhz,10_eco,0.041,0.000,0.005,,,
power_row_flags_slvt_scan_slew40_900mhz,10_eco,0.023,0.000,0.001,,,
power_row_flags_slvt_scan_slew40_1ghz,10_eco,0.017,0.000,0.007,,,
power_one_count_900mhz,10_eco,0.024,0.000,0.012,,,
power_one_count_1ghz,10_eco,0.030,0.000,0.008,,,
power_one_count_margins_900mhz,10_eco,0.011,0.000,0.010,,,
power_one_count_margins_1ghz,10_eco,0.014,0.000,0.012,,,
power_one_count_spend_slack_900mhz,10_eco,0.024,0.000,0.002,,,
power_one_count_spend_slack_1ghz,10_eco,0.025,0.000,0.013,,,
power_one_count_clock_price_900mhz,10_eco,0.024,0.000,0.010,,,
power_one_count_clock_price_1ghz,10_eco,0.019,0.000,0.008,,,
release_1_3_900mhz,10_eco,0.031,0.000,0.009,,0,
release_1_3_1ghz,10_eco,0.035,0.000,0.013,,0,
area_bm_900mhz,10_eco,0.035,0.000,0.013,,,31441
area_bm_1ghz,10_eco,0.025,0.000,0.009,,,31592
area_hm3s_900mhz,10_eco,0.024,0.000,0.006,,,31000
area_hm3s_1ghz,10_eco,0.024,0.000,0.013,,,31521
area_smax_1ghz,10_eco,0.014,0.000,0.003,,,31236
area_v2r_900mhz,10_eco,0.022,0.000,0.001,,,31049
area_v2r_1ghz,10_eco,0.024,0.000,0.009,,,31186
area_v3_900mhz,10_eco,0.025,0.000,0.004,,,30954
area_v3_1ghz,10_eco,0.024,0.000,0.012,,,31196
area_v3s_1ghz,10_eco,0.013,0.000,0.010,,,31028
area_v4_900mhz,10_eco,0.025,0.000,0.011,,,30905
area_v4_1ghz,10_eco,0.010,0.000,0.004,,,31052
area_v5a_900mhz,10_eco,0.034,0.000,0.003,,,30868
area_v5a_1ghz,10_eco,0.025,0.000,0.005,,,30923
area_v6_900mhz,10_eco,0.022,0.000,0.007,,,30847
area_v6_1ghz,10_eco,0.020,0.000,0.005,,,31224
area_slew_seed1_1ghz,10_eco,0.021,0.000,0.007,,,31057
area_slew_seed2_1ghz,10_eco,0.024,0.000,0.005,,,31064
area_slew_seed3_1ghz,10_eco,0.021,0.000,0.009,,,30909
area_rg_900mhz,10_eco,0.025,0.000,0.010,,,30779
area_rg_1ghz,10_eco,0.022,0.000,0.011,,,30859
release_2_0_rebuild_900mhz,10_eco,0.025,0.000,0.011,,,31108
release_2_0_rebuild_1ghz,10_eco,0.013,0.000,0.005,,,31130
release_2_1_900mhz,10_eco,0.029,0.000,0.013,,0,31123
release_2_1_1ghz,10_eco,0.024,0.000,0.006,,0,31279
metal_eco_trial_900mhz,10_eco_metal,0.029,0.000,0.013,,0,31123
metal_eco_trial_1ghz,10_eco_metal,0.024,0.000,0.006,,0,31279
layout_10_eco_mode_case_900mhz,10_eco,0.029,0.000,0.013,,0,31123
layout_10_eco_mode_case_1ghz,10_eco,0.024,0.000,0.006,,0,31279
release_2_2_900mhz,10_eco,0.035,0.000,0.014,,0,31229
release_2_2_1ghz,10_eco,0.013,0.000,0.014,,0,31465
metal_eco_trial_2_2_900mhz,10_eco_metal,0.035,0.000,0.014,,0,31229
area_03_clock_root_900mhz,10_eco,0.028,0.000,0.013,,0,31124
area_03_clock_root_1ghz,10_eco,0.012,0.000,0.009,,0,31356
release_2_3_900mhz,10_eco,0.028,0.000,0.013,,0,31124
release_2_3_1ghz,10_eco,0.012,0.000,0.009,,0,31356
metal_eco_trial_2_3_900mhz,10_eco_metal,0.028,0.000,0.013,,0,31124
