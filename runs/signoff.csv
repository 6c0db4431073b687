name,figure,value
srs_slice,bench_accept_rate_slice0,1
srs_slice,bench_accept_rate_slice1,1
srs_slice,bench_accept_rate_slice2,1
srs_slice,bench_accept_rate_slice3,1
srs_slice,bench_accept_rate_slice4,1
srs_slice,bench_accept_rate_slice5,1
srs_slice,bench_accept_rate_slice6,1
srs_slice,bench_accept_rate_slice7,1
srs_slice,bench_column_with_four_at_two_staggered_min_accept_rate,1
srs_slice,bench_column_with_slice1_at_four_min_accept_rate,1
srs_slice,bench_column_with_slice1_at_two_launch_min_accept_rate,1
srs_slice,bench_column_with_slice1_at_two_min_accept_rate,1
srs_slice,bench_column_with_slice1_at_two_staggered_min_accept_rate,1
srs_slice,bench_edge_lanes_accept_rate_slice0,1
srs_slice,bench_edge_lanes_accept_rate_slice1,1
srs_slice,bench_edge_lanes_accept_rate_slice2,1
srs_slice,bench_edge_lanes_accept_rate_slice3,0.998
srs_slice,bench_edge_lanes_accept_rate_slice4,1
srs_slice,bench_edge_lanes_accept_rate_slice5,1
srs_slice,bench_edge_lanes_accept_rate_slice6,1
srs_slice,bench_edge_lanes_accept_rate_slice7,1
srs_slice,bench_full_load_slice1_at_two_min_accept_rate,1
srs_slice,bench_heavy_4_and_5_fourth_start_min_accept_rate,1
srs_slice,bench_heavy_4_and_5_second_start_min_accept_rate,1
srs_slice,bench_heavy_4_and_5_staggered_min_accept_rate,1
srs_slice,bench_heavy_4_and_5_third_start_min_accept_rate,1
srs_slice,bench_heavy_7_alone_min_accept_rate,1
srs_slice,bench_invocations_per_cycle,16
srs_slice,bench_late_2_and_3_beside_launches_min_accept_rate,1
srs_slice,bench_light_accept_rate_slice0,1
srs_slice,bench_light_accept_rate_slice1,1
srs_slice,bench_light_accept_rate_slice2,1
srs_slice,bench_light_accept_rate_slice3,1
srs_slice,bench_light_accept_rate_slice4,1
srs_slice,bench_light_accept_rate_slice5,1
srs_slice,bench_light_accept_rate_slice6,1
srs_slice,bench_light_accept_rate_slice7,1
srs_slice,bench_link_with_slice3_at_one_min_accept_rate,1
srs_slice,bench_slice1_at_four_min_accept_rate,1
srs_slice,bench_slice2_held_back_accept_rate_slice2,1
srs_slice,bench_slice4_behind_on_link_followed,38
srs_slice,bench_slices_0_and_1_at_two_staggered_min_accept_rate,1
srs_slice,bench_slices_0_and_5_at_four_staggered_min_accept_rate,1
srs_slice,cell_area_um2,4275.53
srs_slice,core_area_um2,7652.75
srs_slice,die_area_um2,8035.33
srs_slice,excepted_endpoints,0
srs_slice,exceptions,1
srs_slice,hold_slack_ns,0.010819
srs_slice,period_ns,0.8889
srs_slice,power_mw,14.2802
srs_slice,setup_slack_ns,0.019313
srs_slice,synth_cells,25032
srs_slice,timed_endpoints,27991
srs_slice,wire_length_um,177265
srs_top,bench_accept_rate_slice0,1
srs_top,bench_accept_rate_slice1,1
srs_top,bench_accept_rate_slice2,1
srs_top,bench_accept_rate_slice3,1
srs_top,bench_accept_rate_slice4,1
srs_top,bench_accept_rate_slice5,1
srs_top,bench_accept_rate_slice6,1
srs_top,bench_accept_rate_slice7,1
srs_top,bench_column_4_3_1_with_2_3_min_accept_rate,1
srs_top,bench_column_accept_rate_slice0,0.902
srs_top,bench_column_accept_rate_slice4,0.995
srs_top,bench_column_accept_rate_slice6,0.97
srs_top,bench_column_and_slice2_min_accept_rate,1
srs_top,bench_column_with_four_at_two_staggered_min_accept_rate,1
srs_top,bench_column_with_slice1_at_four_min_accept_rate,1
srs_top,bench_column_with_slice1_at_two_launch_min_accept_rate,1
srs_top,bench_column_with_slice1_at_two_min_accept_rate,1
srs_top,bench_column_with_slice1_at_two_staggered_min_accept_rate,1
srs_top,bench_edge_lanes_accept_rate_slice0,1
srs_top,bench_edge_lanes_accept_rate_slice1,1
srs_top,bench_edge_lanes_accept_rate_slice2,1
srs_top,bench_edge_lanes_accept_rate_slice3,0.998
srs_top,bench_edge_lanes_accept_rate_slice4,1
srs_top,bench_edge_lanes_accept_rate_slice5,1
srs_top,bench_edge_lanes_accept_rate_slice6,1
srs_top,bench_edge_lanes_accept_rate_slice7,1
srs_top,bench_full_load_min_accept_rate,0.998
srs_top,bench_full_load_slice1_at_two_min_accept_rate,1
srs_top,bench_heavy_4_and_5_fourth_start_min_accept_rate,1
srs_top,bench_heavy_4_and_5_min_accept_rate,1
srs_top,bench_heavy_4_and_5_second_start_min_accept_rate,1
srs_top,bench_heavy_4_and_5_staggered_min_accept_rate,1
srs_top,bench_heavy_4_and_5_third_start_min_accept_rate,1
srs_top,bench_heavy_6_and_7_min_accept_rate,1
srs_top,bench_heavy_7_alone_min_accept_rate,1
srs_top,bench_invocations_per_cycle,16
srs_top,bench_late_2_and_3_beside_launches_min_accept_rate,1
srs_top,bench_light_accept_rate_slice0,1
srs_top,bench_light_accept_rate_slice1,1
srs_top,bench_light_accept_rate_slice2,1
srs_top,bench_light_accept_rate_slice3,1
srs_top,bench_light_accept_rate_slice4,1
srs_top,bench_light_accept_rate_slice5,1
srs_top,bench_light_accept_rate_slice6,1
srs_top,bench_light_accept_rate_slice7,1
srs_top,bench_link_with_slice3_at_one_min_accept_rate,1
srs_top,bench_oversub_mixed_share_slice0,0.19
srs_top,bench_oversub_mixed_share_slice1,0.058
srs_top,bench_oversub_mixed_share_slice2,0.198
srs_top,bench_oversub_mixed_share_slice3,0.199
srs_top,bench_oversub_mixed_share_slice4,0.18
srs_top,bench_oversub_mixed_share_slice5,0.059
srs_top,bench_oversub_mixed_share_slice6,0.059
srs_top,bench_oversub_mixed_share_slice7,0.059
srs_top,bench_oversub_share_slice0,0.125
srs_top,bench_oversub_share_slice1,0.125
srs_top,bench_oversub_share_slice2,0.125
srs_top,bench_oversub_share_slice3,0.125
srs_top,bench_oversub_share_slice4,0.125
srs_top,bench_oversub_share_slice5,0.125
srs_top,bench_oversub_share_slice6,0.125
srs_top,bench_oversub_share_slice7,0.125
srs_top,bench_port1_idle_launch_min_accept_rate,1
srs_top,bench_random_min_accept_rate,0.988
srs_top,bench_slice0_at_six_min_accept_rate,1
srs_top,bench_slice1_at_four_min_accept_rate,1
srs_top,bench_slice2_held_back_accept_rate_slice2,1
srs_top,bench_slice4_behind_on_link_followed,38
srs_top,bench_slices_0_1_5_7_min_accept_rate,1
srs_top,bench_slices_0_and_1_at_two_staggered_min_accept_rate,1
srs_top,bench_slices_0_and_5_at_four_staggered_min_accept_rate,1
srs_top,bench_slices_2_3_5_7_min_accept_rate,1
srs_top,bench_west_behind_min_accept_rate,1
srs_top,cell_area_um2,6976.82
srs_top,core_area_um2,128315
srs_top,die_area_um2,128534
srs_top,excepted_endpoints,176
srs_top,exceptions,21
srs_top,hold_slack_ns,0.00631
srs_top,max_delays_ns,0.8889
srs_top,period_ns,0.8889
srs_top,power_mw,150.878
srs_top,setup_slack_ns,0.02796
srs_top,synth_cells,29269
srs_top,timed_endpoints,44984
srs_top,wire_length_um,1.13733e+06
