name,figure,value
ecmp_lane,bench_init_cycles,4122
ecmp_lane,bench_latency_cycles,10
ecmp_lane,bench_lookups_per_us,3750
ecmp_lane,bench_response_ring_words,25
ecmp_lane,cell_area_um2,1628.91
ecmp_lane,core_area_um2,16068.8
ecmp_lane,die_area_um2,16344.2
ecmp_lane,excepted_endpoints,0
ecmp_lane,exceptions,4
ecmp_lane,hold_slack_ns,0.017455
ecmp_lane,period_ns,1
ecmp_lane,power_mw,36.9643
ecmp_lane,setup_slack_ns,0.015432
ecmp_lane,synth_cells,8585
ecmp_lane,timed_endpoints,5662
ecmp_lane,wire_length_um,105955
ecmp_maint,bench_init_cycles,4122
ecmp_maint,bench_latency_cycles,10
ecmp_maint,bench_lookups_per_us,3750
ecmp_maint,bench_response_ring_words,25
ecmp_maint,cell_area_um2,1423.2
ecmp_maint,core_area_um2,18704.4
ecmp_maint,die_area_um2,19032.7
ecmp_maint,excepted_endpoints,0
ecmp_maint,exceptions,4
ecmp_maint,hold_slack_ns,0.017044
ecmp_maint,period_ns,1
ecmp_maint,power_mw,40.6041
ecmp_maint,setup_slack_ns,0.032063
ecmp_maint,synth_cells,9535
ecmp_maint,timed_endpoints,5904
ecmp_maint,wire_length_um,124816
ecmp_top,bench_init_cycles,4122
ecmp_top,bench_latency_cycles,10
ecmp_top,bench_lookups_per_us,3750
ecmp_top,bench_response_ring_words,25
ecmp_top,cell_area_um2,4231.55
ecmp_top,core_area_um2,121218
ecmp_top,die_area_um2,121986
ecmp_top,excepted_endpoints,1160
ecmp_top,exceptions,16
ecmp_top,hold_slack_ns,0.004123
ecmp_top,max_delays_ns,1
ecmp_top,outline_ratio,1.49943
ecmp_top,period_ns,1
ecmp_top,power_mw,221.542
ecmp_top,setup_slack_ns,0.053257
ecmp_top,synth_cells,16894
ecmp_top,timed_endpoints,23284
ecmp_top,wire_length_um,543431
ecmp_top_revb,bench_init_cycles,4122
ecmp_top_revb,bench_latency_cycles,10
ecmp_top_revb,bench_lookups_per_us,3750
ecmp_top_revb,bench_response_ring_words,25
ecmp_top_revb,cell_area_um2,4231.54
ecmp_top_revb,core_area_um2,121218
ecmp_top_revb,die_area_um2,121986
ecmp_top_revb,excepted_endpoints,1160
ecmp_top_revb,exceptions,16
ecmp_top_revb,hold_slack_ns,0.005056
ecmp_top_revb,max_delays_ns,1
ecmp_top_revb,outline_ratio,1.49943
ecmp_top_revb,period_ns,1
ecmp_top_revb,power_mw,221.648
ecmp_top_revb,setup_slack_ns,0.047553
ecmp_top_revb,synth_cells,16894
ecmp_top_revb,timed_endpoints,23284
ecmp_top_revb,wire_length_um,554754
