name,figure,value
rc_bank,bench_cycles,13626
rc_bank,bench_hit_latency_max,8
rc_bank,bench_lookups_per_cycle,2
rc_bank,bench_lookups_per_cycle_random,1.999
rc_bank,bench_walks_per_cycle,0.7006
rc_bank,bench_walks_per_cycle_deep,0.5044
rc_bank,cell_area_um2,4785.54
rc_bank,core_area_um2,13885.7
rc_bank,die_area_um2,14148
rc_bank,excepted_endpoints,11180
rc_bank,exceptions,3
rc_bank,hold_slack_ns,-0.012073
rc_bank,multicycles,7
rc_bank,period_ns,0.833
rc_bank,power_mw,39.8235
rc_bank,setup_slack_ns,-0.012081
rc_bank,synth_cells,22929
rc_bank,timed_endpoints,28610
rc_bank,wire_length_um,245519
