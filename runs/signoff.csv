name,figure,value
mqr_top,bench_cycles,28013
mqr_top,bench_decision_latency_cycles,11
mqr_top,bench_header_latency_cycles,13
mqr_top,bench_header_latency_loaded_cycles,15
mqr_top,bench_idle_end_ns,8926
mqr_top,bench_idle_start_ns,4790
mqr_top,bench_legs_per_cycle,0.893
mqr_top,bench_short_legs_per_cycle,0.521
mqr_top,bench_short_mac_bound_legs_per_cycle,0.521
mqr_top,cell_area_um2,3691.01
mqr_top,core_area_um2,136789
mqr_top,die_area_um2,140094
mqr_top,excepted_endpoints,352
mqr_top,exceptions,8
mqr_top,hold_slack_ns,0.008761
mqr_top,max_delays_ns,1.0343
mqr_top,period_ns,1.0343
mqr_top,power_mw,258.862
mqr_top,setup_slack_ns,0.029771
mqr_top,synth_cells,15717
mqr_top,timed_endpoints,24666
mqr_top,wire_length_um,316413
mqr_top_eco,bench_cycles,30013
mqr_top_eco,bench_decision_latency_cycles,11
mqr_top_eco,bench_halt_bound_cycles,2
mqr_top_eco,bench_halted_legs_per_cycle,0.667
mqr_top_eco,bench_header_latency_cycles,13
mqr_top_eco,bench_header_latency_loaded_cycles,15
mqr_top_eco,bench_idle_end_ns,10920.6
mqr_top_eco,bench_idle_start_ns,6784.6
mqr_top_eco,bench_legs_per_cycle,0.893
mqr_top_eco,bench_short_legs_per_cycle,0.521
mqr_top_eco,bench_short_mac_bound_legs_per_cycle,0.521
mqr_top_eco,cell_area_um2,3723.21
mqr_top_eco,core_area_um2,136789
mqr_top_eco,die_area_um2,140094
mqr_top_eco,excepted_endpoints,360
mqr_top_eco,exceptions,8
mqr_top_eco,hold_slack_ns,0.012856
mqr_top_eco,max_delays_ns,1.0343
mqr_top_eco,period_ns,1.0343
mqr_top_eco,power_mw,258.352
mqr_top_eco,setup_slack_ns,0.011978
mqr_top_eco,synth_cells,15769
mqr_top_eco,timed_endpoints,24714
mqr_top_eco,wire_length_um,323482
risk_slice,bench_cycles,28013
risk_slice,bench_decision_latency_cycles,11
risk_slice,bench_header_latency_cycles,13
risk_slice,bench_header_latency_loaded_cycles,15
risk_slice,bench_idle_end_ns,8926
risk_slice,bench_idle_start_ns,4790
risk_slice,bench_legs_per_cycle,0.893
risk_slice,bench_short_legs_per_cycle,0.521
risk_slice,bench_short_mac_bound_legs_per_cycle,0.521
risk_slice,cell_area_um2,3530.97
risk_slice,core_area_um2,12050.6
risk_slice,die_area_um2,20342.4
risk_slice,excepted_endpoints,0
risk_slice,exceptions,2
risk_slice,hold_slack_ns,0.011547
risk_slice,period_ns,1.0343
risk_slice,power_mw,57.7569
risk_slice,setup_slack_ns,0.070887
risk_slice,synth_cells,17296
risk_slice,timed_endpoints,21498
risk_slice,wire_length_um,196898
