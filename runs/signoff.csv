name,figure,value
meq_part,bench_cycles,68562
meq_part,bench_cycles_per_re,8
meq_part,bench_latency_cycles,137
meq_part,cell_area_um2,6380.88
meq_part,core_area_um2,15277.5
meq_part,die_area_um2,15828.3
meq_part,excepted_endpoints,0
meq_part,exceptions,2
meq_part,hold_slack_ns,0.006275
meq_part,period_ns,1.01725
meq_part,power_mw,29.8232
meq_part,setup_slack_ns,0.035439
meq_part,synth_cells,40060
meq_part,timed_endpoints,30194
meq_part,wire_length_um,216235
