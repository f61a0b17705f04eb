name,figure,value
mqr_top,bench_credits_header_latency_cycles,15
mqr_top,bench_credits_same_key_followers,21
mqr_top,bench_cycles,30020
mqr_top,bench_decision_latency_cycles,11
mqr_top,bench_halt_bound_cycles,2
mqr_top,bench_halted_legs_per_cycle,0.667
mqr_top,bench_header_latency_cycles,13
mqr_top,bench_header_latency_loaded_cycles,13
mqr_top,bench_idle_end_ns,11136.7
mqr_top,bench_idle_start_ns,7000.7
mqr_top,bench_legs_per_cycle,0.893
mqr_top,bench_short_legs_per_cycle,0.521
mqr_top,bench_short_mac_bound_legs_per_cycle,0.521
mqr_top,bench_traffic_end_ns,30576.9
mqr_top,bench_traffic_start_ns,2379.75
mqr_top,cell_area_um2,4445.62
mqr_top,core_area_um2,136789
mqr_top,die_area_um2,140094
mqr_top,excepted_endpoints,360
mqr_top,exceptions,8
mqr_top,hold_slack_ns,0.004941
mqr_top,max_delays_ns,1.0343
mqr_top,period_ns,1.0343
mqr_top,power_mw,252.689
mqr_top,setup_slack_ns,0.039225
mqr_top,synth_cells,18213
mqr_top,timed_endpoints,28832
mqr_top,wire_length_um,331273
risk_slice,bench_credits_header_latency_cycles,15
risk_slice,bench_credits_same_key_followers,21
risk_slice,bench_cycles,30020
risk_slice,bench_decision_latency_cycles,11
risk_slice,bench_halt_bound_cycles,2
risk_slice,bench_halted_legs_per_cycle,0.667
risk_slice,bench_header_latency_cycles,13
risk_slice,bench_header_latency_loaded_cycles,13
risk_slice,bench_idle_end_ns,11136.7
risk_slice,bench_idle_start_ns,7000.7
risk_slice,bench_legs_per_cycle,0.893
risk_slice,bench_short_legs_per_cycle,0.521
risk_slice,bench_short_mac_bound_legs_per_cycle,0.521
risk_slice,bench_traffic_end_ns,30576.9
risk_slice,bench_traffic_start_ns,2379.75
risk_slice,cell_area_um2,3605.43
risk_slice,core_area_um2,12050.6
risk_slice,die_area_um2,20342.4
risk_slice,excepted_endpoints,0
risk_slice,exceptions,2
risk_slice,hold_slack_ns,0.005353
risk_slice,period_ns,1.0343
risk_slice,power_mw,56.1186
risk_slice,setup_slack_ns,0.07029
risk_slice,synth_cells,17296
risk_slice,timed_endpoints,21498
risk_slice,wire_length_um,201375
