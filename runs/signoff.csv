name,figure,value
rc_bank,bench_cycles,14449
rc_bank,bench_hit_latency_max,9
rc_bank,bench_lookups_per_cycle,2
rc_bank,bench_lookups_per_cycle_random,1.9985
rc_bank,bench_on_time_hit_latency_max,9
rc_bank,bench_walks_per_cycle,0.7243
rc_bank,bench_walks_per_cycle_deep,0.5044
rc_bank,cell_area_um2,4741.68
rc_bank,core_area_um2,13885.7
rc_bank,die_area_um2,14148
rc_bank,excepted_endpoints,11180
rc_bank,exceptions,3
rc_bank,hold_slack_ns,-0.000147
rc_bank,multicycles,7
rc_bank,period_ns,0.833
rc_bank,power_mw,39.7853
rc_bank,setup_slack_ns,-0.03358
rc_bank,synth_cells,22929
rc_bank,timed_endpoints,28610
rc_bank,wire_length_um,243715
rc_bank_final,bench_cycles,15064
rc_bank_final,bench_hit_latency_max,9
rc_bank_final,bench_lookups_per_cycle,2
rc_bank_final,bench_lookups_per_cycle_random,1.9985
rc_bank_final,bench_on_time_hit_latency_max,9
rc_bank_final,bench_walks_per_cycle,0.7243
rc_bank_final,bench_walks_per_cycle_deep,0.5044
rc_bank_final,cell_area_um2,5599.8
rc_bank_final,core_area_um2,13885.7
rc_bank_final,die_area_um2,14148
rc_bank_final,excepted_endpoints,14208
rc_bank_final,exceptions,3
rc_bank_final,hold_slack_ns,-0.054024
rc_bank_final,multicycles,7
rc_bank_final,period_ns,0.833
rc_bank_final,power_mw,40.715
rc_bank_final,setup_slack_ns,-0.220676
rc_bank_final,synth_cells,28862
rc_bank_final,timed_endpoints,36180
rc_bank_final,wire_length_um,338227
rc_top,bench_cycles,14449
rc_top,bench_hit_latency_max,9
rc_top,bench_lookups_per_cycle,2
rc_top,bench_lookups_per_cycle_random,1.9985
rc_top,bench_on_time_hit_latency_max,9
rc_top,bench_walks_per_cycle,0.7243
rc_top,bench_walks_per_cycle_deep,0.5044
rc_top,cell_area_um2,9949.07
rc_top,core_area_um2,99580.5
rc_top,die_area_um2,100962
rc_top,excepted_endpoints,46704
rc_top,exceptions,20
rc_top,hold_slack_ns,-0.000876
rc_top,max_delays_ns,7.165
rc_top,multicycles,7
rc_top,period_ns,0.833
rc_top,power_mw,229.579
rc_top,setup_slack_ns,-0.015904
rc_top,synth_cells,42255
rc_top,timed_endpoints,61330
rc_top,wire_length_um,858292
rc_top_final,bench_cycles,15064
rc_top_final,bench_hit_latency_max,9
rc_top_final,bench_lookups_per_cycle,2
rc_top_final,bench_lookups_per_cycle_random,1.9985
rc_top_final,bench_on_time_hit_latency_max,9
rc_top_final,bench_walks_per_cycle,0.7243
rc_top_final,bench_walks_per_cycle_deep,0.5044
rc_top_final,cell_area_um2,9957.91
rc_top_final,core_area_um2,99580.5
rc_top_final,die_area_um2,100962
rc_top_final,excepted_endpoints,46704
rc_top_final,exceptions,20
rc_top_final,hold_slack_ns,0.003119
rc_top_final,max_delays_ns,7.165
rc_top_final,multicycles,7
rc_top_final,period_ns,0.833
rc_top_final,power_mw,233.272
rc_top_final,setup_slack_ns,-0.023041
rc_top_final,synth_cells,42255
rc_top_final,timed_endpoints,61458
rc_top_final,wire_length_um,857943
