name,figure,value
meq_part,bench_cycles,68536
meq_part,bench_cycles_per_re,8
meq_part,bench_latency_cycles,137
meq_part,cell_area_um2,6084.2
meq_part,core_area_um2,15277.5
meq_part,die_area_um2,15828.3
meq_part,excepted_endpoints,0
meq_part,exceptions,2
meq_part,hold_slack_ns,0.008095
meq_part,period_ns,1.01725
meq_part,power_mw,23.3005
meq_part,setup_slack_ns,0.028249
meq_part,synth_cells,36541
meq_part,timed_endpoints,30274
meq_part,wire_length_um,194343
meq_top,bench_cycles,68536
meq_top,bench_cycles_per_re,8
meq_top,bench_idle_end_ns,3132
meq_top,bench_idle_start_ns,81
meq_top,bench_latency_cycles,137
meq_top,bench_one_part_cycles_per_re,32
meq_top,bench_one_part_end_ns,1773
meq_top,bench_one_part_start_ns,55
meq_top,cell_area_um2,4904.3
meq_top,core_area_um2,109516
meq_top,die_area_um2,111029
meq_top,excepted_endpoints,4326
meq_top,exceptions,17
meq_top,hold_slack_ns,0.001714
meq_top,max_delays_ns,1
meq_top,period_ns,1.01725
meq_top,power_mw,131.889
meq_top,setup_slack_ns,0.021638
meq_top,synth_cells,23223
meq_top,timed_endpoints,31252
meq_top,wire_length_um,653560
meq_top_eco,bench_cycles,68562
meq_top_eco,bench_cycles_per_re,8
meq_top_eco,bench_idle_end_ns,3132
meq_top_eco,bench_idle_start_ns,81
meq_top_eco,bench_latency_cycles,137
meq_top_eco,bench_one_part_cycles_per_re,32
meq_top_eco,bench_one_part_end_ns,1773
meq_top_eco,bench_one_part_start_ns,55
meq_top_eco,cell_area_um2,4694.1
meq_top_eco,core_area_um2,109516
meq_top_eco,die_area_um2,111029
meq_top_eco,excepted_endpoints,4426
meq_top_eco,exceptions,17
meq_top_eco,hold_slack_ns,0.001384
meq_top_eco,max_delays_ns,1
meq_top_eco,period_ns,1.01725
meq_top_eco,power_mw,131.996
meq_top_eco,setup_slack_ns,0.020323
meq_top_eco,synth_cells,22150
meq_top_eco,timed_endpoints,29672
meq_top_eco,wire_length_um,605413
