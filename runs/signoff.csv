name,figure,value
tmr_slice,bench_cycles,4278
tmr_slice,bench_engine_expiry_rate,1.655
tmr_slice,bench_even_burst_rate,2
tmr_slice,bench_even_burst_spread,8
tmr_slice,bench_expiry_rate,2
tmr_slice,bench_grouped_share_tenant_0,0.495
tmr_slice,bench_grouped_share_tenant_1,0.505
tmr_slice,bench_idle_credit_count_a,301
tmr_slice,bench_idle_credit_count_b,299
tmr_slice,bench_idle_credit_longest_b_run,3
tmr_slice,bench_idle_end_ns,14000.7
tmr_slice,bench_idle_start_ns,10000.7
tmr_slice,bench_insert_rate,2
tmr_slice,bench_merge_idle_lane_cycles,0
tmr_slice,bench_merge_order_compared,392
tmr_slice,bench_merge_share_tenant_0,0.887
tmr_slice,bench_merge_share_tenant_1,0.113
tmr_slice,bench_most_late_ticks,63
tmr_slice,bench_partial_end_ns,3519.2
tmr_slice,bench_partial_expiry_rate,0.246
tmr_slice,bench_partial_insert_rate,0.248
tmr_slice,bench_partial_start_ns,1020.2
tmr_slice,bench_share_tenant_0,0.644
tmr_slice,bench_share_tenant_1,0.089
tmr_slice,bench_share_tenant_2,0.089
tmr_slice,bench_share_tenant_3,0.089
tmr_slice,bench_share_tenant_4,0.089
tmr_slice,bench_shared_expiry_rate,2
tmr_slice,bench_shared_insert_rate,2
tmr_slice,bench_shared_min_backlog,415
tmr_slice,bench_slice0_burst_rate,0.654
tmr_slice,bench_slice0_count_tenant_0,58
tmr_slice,bench_slice0_count_tenant_1,40
tmr_slice,bench_slice0_count_tenant_10,61
tmr_slice,bench_slice0_count_tenant_11,40
tmr_slice,bench_slice0_count_tenant_12,64
tmr_slice,bench_slice0_count_tenant_13,40
tmr_slice,bench_slice0_count_tenant_14,58
tmr_slice,bench_slice0_count_tenant_15,42
tmr_slice,bench_slice0_count_tenant_16,58
tmr_slice,bench_slice0_count_tenant_17,40
tmr_slice,bench_slice0_count_tenant_18,58
tmr_slice,bench_slice0_count_tenant_19,40
tmr_slice,bench_slice0_count_tenant_2,64
tmr_slice,bench_slice0_count_tenant_20,59
tmr_slice,bench_slice0_count_tenant_21,40
tmr_slice,bench_slice0_count_tenant_22,61
tmr_slice,bench_slice0_count_tenant_23,40
tmr_slice,bench_slice0_count_tenant_3,40
tmr_slice,bench_slice0_count_tenant_4,58
tmr_slice,bench_slice0_count_tenant_5,40
tmr_slice,bench_slice0_count_tenant_6,61
tmr_slice,bench_slice0_count_tenant_7,40
tmr_slice,bench_slice0_count_tenant_8,58
tmr_slice,bench_slice0_count_tenant_9,40
tmr_slice,bench_slice0_one_due_rate,0.654
tmr_slice,bench_slice0_ramp_weight_rate,0.67
tmr_slice,bench_slice0_random_weight_rate,0.676
tmr_slice,bench_slice0_tick_rate,0.668
tmr_slice,bench_slice1_burst_rate,0.663
tmr_slice,bench_slice1_one_due_rate,0.66
tmr_slice,bench_slice1_ramp_weight_rate,0.657
tmr_slice,bench_slice1_random_weight_rate,0.663
tmr_slice,bench_slice1_tick_rate,0.66
tmr_slice,bench_slice2_burst_rate,0.67
tmr_slice,bench_slice2_one_due_rate,0.659
tmr_slice,bench_slice2_ramp_weight_rate,0.667
tmr_slice,bench_slice2_random_weight_rate,0.663
tmr_slice,bench_slice2_tick_rate,0.659
tmr_slice,bench_slice3_burst_rate,0.676
tmr_slice,bench_slice3_one_due_rate,0.659
tmr_slice,bench_slice3_ramp_weight_rate,0.654
tmr_slice,bench_slice3_random_weight_rate,0.67
tmr_slice,bench_slice3_tick_rate,0.659
tmr_slice,bench_window_end_ns,2798.6
tmr_slice,bench_window_min_backlog,240
tmr_slice,bench_window_start_ns,1132.6
tmr_slice,cell_area_um2,16901.2
tmr_slice,core_area_um2,45342.2
tmr_slice,die_area_um2,46267.9
tmr_slice,hold_slack_ns,0.012417
tmr_slice,period_ns,0.833
tmr_slice,power_mw,89.2495
tmr_slice,setup_slack_ns,0.014596
tmr_slice,synth_cells,103206
tmr_slice,wire_length_um,898665
tmr_top,bench_cycles,4278
tmr_top,bench_engine_expiry_rate,1.655
tmr_top,bench_even_burst_rate,2
tmr_top,bench_even_burst_spread,8
tmr_top,bench_expiry_rate,2
tmr_top,bench_grouped_share_tenant_0,0.495
tmr_top,bench_grouped_share_tenant_1,0.505
tmr_top,bench_idle_credit_count_a,301
tmr_top,bench_idle_credit_count_b,299
tmr_top,bench_idle_credit_longest_b_run,3
tmr_top,bench_idle_end_ns,14000.7
tmr_top,bench_idle_start_ns,10000.7
tmr_top,bench_insert_rate,2
tmr_top,bench_label_order_compared,302
tmr_top,bench_merge_idle_lane_cycles,0
tmr_top,bench_merge_order_compared,392
tmr_top,bench_merge_share_tenant_0,0.887
tmr_top,bench_merge_share_tenant_1,0.113
tmr_top,bench_most_late_ticks,63
tmr_top,bench_partial_end_ns,3519.2
tmr_top,bench_partial_expiry_rate,0.246
tmr_top,bench_partial_insert_rate,0.248
tmr_top,bench_partial_start_ns,1020.2
tmr_top,bench_share_tenant_0,0.644
tmr_top,bench_share_tenant_1,0.089
tmr_top,bench_share_tenant_2,0.089
tmr_top,bench_share_tenant_3,0.089
tmr_top,bench_share_tenant_4,0.089
tmr_top,bench_shared_expiry_rate,2
tmr_top,bench_shared_insert_rate,2
tmr_top,bench_shared_min_backlog,415
tmr_top,bench_slice0_burst_rate,0.654
tmr_top,bench_slice0_count_tenant_0,58
tmr_top,bench_slice0_count_tenant_1,40
tmr_top,bench_slice0_count_tenant_10,61
tmr_top,bench_slice0_count_tenant_11,40
tmr_top,bench_slice0_count_tenant_12,64
tmr_top,bench_slice0_count_tenant_13,40
tmr_top,bench_slice0_count_tenant_14,58
tmr_top,bench_slice0_count_tenant_15,42
tmr_top,bench_slice0_count_tenant_16,58
tmr_top,bench_slice0_count_tenant_17,40
tmr_top,bench_slice0_count_tenant_18,58
tmr_top,bench_slice0_count_tenant_19,40
tmr_top,bench_slice0_count_tenant_2,64
tmr_top,bench_slice0_count_tenant_20,59
tmr_top,bench_slice0_count_tenant_21,40
tmr_top,bench_slice0_count_tenant_22,61
tmr_top,bench_slice0_count_tenant_23,40
tmr_top,bench_slice0_count_tenant_3,40
tmr_top,bench_slice0_count_tenant_4,58
tmr_top,bench_slice0_count_tenant_5,40
tmr_top,bench_slice0_count_tenant_6,61
tmr_top,bench_slice0_count_tenant_7,40
tmr_top,bench_slice0_count_tenant_8,58
tmr_top,bench_slice0_count_tenant_9,40
tmr_top,bench_slice0_floor_comeback_idle_first,16
tmr_top,bench_slice0_one_due_rate,0.654
tmr_top,bench_slice0_ramp_weight_rate,0.67
tmr_top,bench_slice0_random_weight_rate,0.676
tmr_top,bench_slice0_tick_rate,0.668
tmr_top,bench_slice1_burst_rate,0.663
tmr_top,bench_slice1_floor_comeback_idle_first,16
tmr_top,bench_slice1_one_due_rate,0.66
tmr_top,bench_slice1_ramp_weight_rate,0.657
tmr_top,bench_slice1_random_weight_rate,0.663
tmr_top,bench_slice1_tick_rate,0.66
tmr_top,bench_slice2_burst_rate,0.67
tmr_top,bench_slice2_floor_comeback_idle_first,14
tmr_top,bench_slice2_one_due_rate,0.659
tmr_top,bench_slice2_ramp_weight_rate,0.667
tmr_top,bench_slice2_random_weight_rate,0.663
tmr_top,bench_slice2_tick_rate,0.659
tmr_top,bench_slice3_burst_rate,0.676
tmr_top,bench_slice3_floor_comeback_idle_first,14
tmr_top,bench_slice3_one_due_rate,0.659
tmr_top,bench_slice3_ramp_weight_rate,0.654
tmr_top,bench_slice3_random_weight_rate,0.67
tmr_top,bench_slice3_tick_rate,0.659
tmr_top,bench_window_end_ns,2798.6
tmr_top,bench_window_min_backlog,240
tmr_top,bench_window_start_ns,1132.6
tmr_top,cell_area_um2,6811.83
tmr_top,core_area_um2,213242
tmr_top,die_area_um2,215241
tmr_top,excepted_endpoints,552
tmr_top,exceptions,23
tmr_top,hold_slack_ns,0.015175
tmr_top,max_delays_ns,1.433
tmr_top,period_ns,0.833
tmr_top,power_mw,390.651
tmr_top,setup_slack_ns,0.004674
tmr_top,synth_cells,26423
tmr_top,timed_endpoints,68772
tmr_top,wire_length_um,384728
