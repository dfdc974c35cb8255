name,figure,value
bank,bench_asid_invals_per_cycle,0.94
bank,bench_copy_bank_new_min_rc,3.98
bank,bench_copy_bank_old_max_rc,5.43
bank,bench_copy_top_new_min_rc,5.41
bank,bench_copy_top_old_max_rc,6.76
bank,bench_evict_fills_per_cycle,1.901
bank,bench_evicting_fills_per_cycle_all,2.483
bank,bench_evicting_fills_per_cycle_port,0.622
bank,bench_evicting_fills_per_cycle_remote,0.805
bank,bench_fill_ack_cycles,12
bank,bench_fills_per_cycle,4
bank,bench_holders_per_invalidation,1.14
bank,bench_invals_per_cycle,1
bank,bench_latency_far_cycles,11
bank,bench_latency_near_cycles,11
bank,bench_status_flushes_seen,6
bank,bench_status_top_new_min_rc,5.49
bank,bench_status_top_old_max_rc,6.25
bank,bench_targets_per_invalidation,9.14
bank,cell_area_um2,1913.79
bank,core_area_um2,4546.77
bank,die_area_um2,7445.69
bank,excepted_endpoints,184
bank,exceptions,8
bank,hold_slack_ns,0.00978
bank,max_delays_ns,10.909
bank,period_ns,0.909
bank,power_mw,23.8759
bank,setup_slack_ns,0.025075
bank,synth_cells,10879
bank,timed_endpoints,11780
bank,wire_length_um,97214.2
bank-1200,bench_asid_invals_per_cycle,0.94
bank-1200,bench_copy_bank_new_min_rc,3.8
bank-1200,bench_copy_bank_old_max_rc,5.72
bank-1200,bench_copy_top_new_min_rc,4.81
bank-1200,bench_copy_top_old_max_rc,6.74
bank-1200,bench_evict_fills_per_cycle,1.901
bank-1200,bench_evicting_fills_per_cycle_all,2.483
bank-1200,bench_evicting_fills_per_cycle_port,0.622
bank-1200,bench_evicting_fills_per_cycle_remote,0.805
bank-1200,bench_fill_ack_cycles,12
bank-1200,bench_fills_per_cycle,4
bank-1200,bench_holders_per_invalidation,1.14
bank-1200,bench_invals_per_cycle,1
bank-1200,bench_latency_far_cycles,11
bank-1200,bench_latency_near_cycles,11
bank-1200,bench_status_flushes_seen,6
bank-1200,bench_status_top_new_min_rc,5.49
bank-1200,bench_status_top_old_max_rc,6.4
bank-1200,bench_targets_per_invalidation,9.14
bank-1200,cell_area_um2,1936.25
bank-1200,core_area_um2,4546.77
bank-1200,die_area_um2,7445.69
bank-1200,excepted_endpoints,184
bank-1200,exceptions,8
bank-1200,hold_slack_ns,0.007639
bank-1200,max_delays_ns,10.833
bank-1200,period_ns,0.833
bank-1200,power_mw,24.2141
bank-1200,setup_slack_ns,0.027194
bank-1200,synth_cells,11129
bank-1200,timed_endpoints,11780
bank-1200,wire_length_um,99077.5
bank-eco,bench_asid_invals_per_cycle,0.94
bank-eco,bench_evict_fills_per_cycle,1.901
bank-eco,bench_fill_ack_cycles,12
bank-eco,bench_fills_per_cycle,4
bank-eco,bench_holders_per_invalidation,1.14
bank-eco,bench_invals_per_cycle,1
bank-eco,bench_latency_far_cycles,11
bank-eco,bench_latency_near_cycles,11
bank-eco,bench_targets_per_invalidation,9.14
bank-eco,cell_area_um2,1965.94
bank-eco,core_area_um2,4546.77
bank-eco,die_area_um2,7445.69
bank-eco,excepted_endpoints,180
bank-eco,exceptions,8
bank-eco,hold_slack_ns,0.009373
bank-eco,max_delays_ns,10.909
bank-eco,period_ns,0.909
bank-eco,power_mw,23.8864
bank-eco,setup_slack_ns,0.03035
bank-eco,synth_cells,10879
bank-eco,timed_endpoints,11780
bank-eco,wire_length_um,110183
hub,bench_asid_invals_per_cycle,0.94
hub,bench_copy_bank_new_min_rc,3.98
hub,bench_copy_bank_old_max_rc,5.43
hub,bench_copy_top_new_min_rc,5.41
hub,bench_copy_top_old_max_rc,6.76
hub,bench_evict_fills_per_cycle,1.901
hub,bench_evicting_fills_per_cycle_all,2.483
hub,bench_evicting_fills_per_cycle_port,0.622
hub,bench_evicting_fills_per_cycle_remote,0.805
hub,bench_fill_ack_cycles,12
hub,bench_fills_per_cycle,4
hub,bench_holders_per_invalidation,1.14
hub,bench_invals_per_cycle,1
hub,bench_latency_far_cycles,11
hub,bench_latency_near_cycles,11
hub,bench_status_flushes_seen,6
hub,bench_status_top_new_min_rc,5.49
hub,bench_status_top_old_max_rc,6.25
hub,bench_targets_per_invalidation,9.14
hub,cell_area_um2,8314.7
hub,core_area_um2,88957.8
hub,die_area_um2,90310
hub,excepted_endpoints,4438
hub,exceptions,12
hub,hold_slack_ns,0.009402
hub,latency_spread_cycles,0
hub,max_delays_ns,18.909
hub,period_ns,0.909
hub,power_mw,201.623
hub,setup_slack_ns,0
hub,synth_cells,39342
hub,timed_endpoints,57578
hub,wire_length_um,669578
hub-1200,bench_asid_invals_per_cycle,0.94
hub-1200,bench_copy_bank_new_min_rc,3.8
hub-1200,bench_copy_bank_old_max_rc,5.72
hub-1200,bench_copy_top_new_min_rc,4.81
hub-1200,bench_copy_top_old_max_rc,6.74
hub-1200,bench_evict_fills_per_cycle,1.901
hub-1200,bench_evicting_fills_per_cycle_all,2.483
hub-1200,bench_evicting_fills_per_cycle_port,0.622
hub-1200,bench_evicting_fills_per_cycle_remote,0.805
hub-1200,bench_fill_ack_cycles,12
hub-1200,bench_fills_per_cycle,4
hub-1200,bench_holders_per_invalidation,1.14
hub-1200,bench_invals_per_cycle,1
hub-1200,bench_latency_far_cycles,11
hub-1200,bench_latency_near_cycles,11
hub-1200,bench_status_flushes_seen,6
hub-1200,bench_status_top_new_min_rc,5.49
hub-1200,bench_status_top_old_max_rc,6.4
hub-1200,bench_targets_per_invalidation,9.14
hub-1200,cell_area_um2,8279.11
hub-1200,core_area_um2,88957.8
hub-1200,die_area_um2,90310
hub-1200,excepted_endpoints,4438
hub-1200,exceptions,12
hub-1200,hold_slack_ns,0.007622
hub-1200,latency_spread_cycles,0
hub-1200,max_delays_ns,18.833
hub-1200,period_ns,0.833
hub-1200,power_mw,204.758
hub-1200,setup_slack_ns,0
hub-1200,synth_cells,39307
hub-1200,timed_endpoints,57578
hub-1200,wire_length_um,669503
hub-eco,bench_asid_invals_per_cycle,0.94
hub-eco,bench_evict_fills_per_cycle,1.901
hub-eco,bench_fill_ack_cycles,12
hub-eco,bench_fills_per_cycle,4
hub-eco,bench_holders_per_invalidation,1.14
hub-eco,bench_invals_per_cycle,1
hub-eco,bench_latency_far_cycles,11
hub-eco,bench_latency_near_cycles,11
hub-eco,bench_targets_per_invalidation,9.14
hub-eco,cell_area_um2,8324.9
hub-eco,core_area_um2,88957.8
hub-eco,die_area_um2,90310
hub-eco,excepted_endpoints,4470
hub-eco,exceptions,12
hub-eco,hold_slack_ns,0.009703
hub-eco,latency_spread_cycles,0
hub-eco,max_delays_ns,18.909
hub-eco,period_ns,0.909
hub-eco,power_mw,201.368
hub-eco,setup_slack_ns,0
hub-eco,synth_cells,39341
hub-eco,timed_endpoints,57578
hub-eco,wire_length_um,664153
