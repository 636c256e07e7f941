name,figure,value
leaf_lb,bench_cycles,4000
leaf_lb,bench_egress_rate_pct,100
leaf_lb,bench_ingress_latency_cycles,6
leaf_lb,bench_ingress_rate_pct,100
leaf_lb,bench_workload_end_ns,3693.55
leaf_lb,bench_workload_start_ns,141.548
leaf_lb,cell_area_um2,10615.9
leaf_lb,core_area_um2,23286
leaf_lb,die_area_um2,23963.9
leaf_lb,excepted_endpoints,15123
leaf_lb,exceptions,9
leaf_lb,hold_slack_ns,0.002846
leaf_lb,max_delays_ns,7.49
leaf_lb,period_ns,0.888889
leaf_lb,power_mw,124.894
leaf_lb,setup_slack_ns,0.007357
leaf_lb,synth_cells,69230
leaf_lb,timed_endpoints,44598
leaf_lb,wire_length_um,593532
