name,figure,value
l2p_bank,bench_hit_latency_cycles,10
l2p_bank,bench_lookups_per_cycle,1.723
l2p_bank,cell_area_um2,217385
l2p_bank,core_area_um2,774241
l2p_bank,die_area_um2,789308
l2p_bank,excepted_endpoints,0
l2p_bank,exceptions,2
l2p_bank,hold_slack_ns,0.088304
l2p_bank,period_ns,8.333
l2p_bank,power_mw,10.6989
l2p_bank,setup_slack_ns,0.672019
l2p_bank,synth_cells,8144
l2p_bank,timed_endpoints,8499
l2p_bank,wire_length_um,795665
l2p_engine,bench_hit_latency_cycles,10
l2p_engine,bench_lookups_per_cycle,1.723
l2p_engine,bench_park_stream_host_worst_hit_latency,13
l2p_engine,bench_park_stream_rel_worst_hit_latency,13
l2p_engine,bench_table_full_host_worst_hit_latency,10
l2p_engine,bench_table_full_lookups_per_cycle_free_0,1.717
l2p_engine,bench_table_full_lookups_per_cycle_free_16,1.737
l2p_engine,bench_table_full_lookups_per_cycle_free_2,1.718
l2p_engine,bench_table_full_lookups_per_cycle_free_8,1.729
l2p_engine,bench_table_full_rel_worst_hit_latency,10
l2p_engine,bench_waiting_40_lookups_per_cycle,1.734
l2p_engine,bench_waiting_4_lookups_per_cycle,1.736
l2p_engine,bench_waiting_host_hits_answered_before_release,16
l2p_engine,bench_waiting_host_worst_hit_latency,10
l2p_engine,bench_waiting_rel_hits_answered_before_release,16
l2p_engine,bench_waiting_rel_worst_hit_latency,10
l2p_engine,cell_area_um2,1.0707e+06
l2p_engine,core_area_um2,5.60387e+06
l2p_engine,die_area_um2,5.71307e+06
l2p_engine,excepted_endpoints,0
l2p_engine,exceptions,2
l2p_engine,hold_slack_ns,0.08102
l2p_engine,period_ns,8.333
l2p_engine,power_mw,127.132
l2p_engine,setup_slack_ns,0.275895
l2p_engine,synth_cells,57176
l2p_engine,timed_endpoints,33970
l2p_engine,wire_length_um,5.43143e+06
l2p_engine_eco,bench_hit_latency_cycles,10
l2p_engine_eco,bench_lookups_per_cycle,1.719
l2p_engine_eco,cell_area_um2,1.03357e+06
l2p_engine_eco,core_area_um2,5.63511e+06
l2p_engine_eco,die_area_um2,5.74472e+06
l2p_engine_eco,excepted_endpoints,0
l2p_engine_eco,exceptions,2
l2p_engine_eco,hold_slack_ns,0.050706
l2p_engine_eco,period_ns,8.333
l2p_engine_eco,power_mw,153.388
l2p_engine_eco,setup_slack_ns,0.578058
l2p_engine_eco,synth_cells,55288
l2p_engine_eco,timed_endpoints,33014
l2p_engine_eco,wire_length_um,5.01913e+06
