name,figure,value
bank,bench_asid_invals_per_cycle,0.94
bank,bench_evict_fills_per_cycle,1.901
bank,bench_fill_ack_cycles,12
bank,bench_fills_per_cycle,4
bank,bench_holders_per_invalidation,1.14
bank,bench_invals_per_cycle,1
bank,bench_latency_far_cycles,11
bank,bench_latency_near_cycles,11
bank,bench_targets_per_invalidation,9.14
bank,cell_area_um2,1925.73
bank,core_area_um2,7037.05
bank,die_area_um2,7407.5
bank,excepted_endpoints,168
bank,exceptions,8
bank,hold_slack_ns,0.010185
bank,max_delays_ns,10.909
bank,period_ns,0.909
bank,power_mw,59.7068
bank,setup_slack_ns,0.047967
bank,synth_cells,10476
bank,timed_endpoints,11604
bank,wire_length_um,87267.1
