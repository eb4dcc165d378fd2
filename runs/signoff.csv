name,figure,value
l2p_bank,bench_hit_latency_cycles,10
l2p_bank,bench_lookups_per_cycle,1.726
l2p_bank,cell_area_um2,217385
l2p_bank,core_area_um2,774241
l2p_bank,die_area_um2,789308
l2p_bank,excepted_endpoints,0
l2p_bank,exceptions,2
l2p_bank,hold_slack_ns,0.088304
l2p_bank,period_ns,8.333
l2p_bank,power_mw,10.4419
l2p_bank,setup_slack_ns,0.672019
l2p_bank,synth_cells,8144
l2p_bank,timed_endpoints,8499
l2p_bank,wire_length_um,795665
l2p_engine,bench_gathering_host_39_fill_cycle,1565
l2p_engine,bench_gathering_host_39_worst_hit_from_accepted,143
l2p_engine,bench_gathering_host_39_worst_hit_from_sent,145
l2p_engine,bench_gathering_host_3_fill_cycle,1565
l2p_engine,bench_gathering_host_3_worst_hit_from_accepted,10
l2p_engine,bench_gathering_host_3_worst_hit_from_sent,12
l2p_engine,bench_gathering_rel_39_fill_cycle,1565
l2p_engine,bench_gathering_rel_39_worst_hit_from_accepted,143
l2p_engine,bench_gathering_rel_39_worst_hit_from_sent,145
l2p_engine,bench_gathering_rel_3_fill_cycle,1565
l2p_engine,bench_gathering_rel_3_worst_hit_from_accepted,10
l2p_engine,bench_gathering_rel_3_worst_hit_from_sent,12
l2p_engine,bench_hit_latency_cycles,10
l2p_engine,bench_lookups_per_cycle,1.726
l2p_engine,bench_park_stream_host_worst_hit_latency,13
l2p_engine,bench_park_stream_rel_worst_hit_latency,13
l2p_engine,bench_table_full_host_worst_hit_latency,10
l2p_engine,bench_table_full_lookups_per_cycle_free_0,1.706
l2p_engine,bench_table_full_lookups_per_cycle_free_16,1.724
l2p_engine,bench_table_full_lookups_per_cycle_free_2,1.724
l2p_engine,bench_table_full_lookups_per_cycle_free_8,1.729
l2p_engine,bench_table_full_rel_worst_hit_latency,10
l2p_engine,bench_waiting_40_lookups_per_cycle,1.726
l2p_engine,bench_waiting_4_lookups_per_cycle,1.712
l2p_engine,bench_waiting_host_hits_answered_before_release,16
l2p_engine,bench_waiting_host_worst_hit_latency,10
l2p_engine,bench_waiting_rel_hits_answered_before_release,16
l2p_engine,bench_waiting_rel_worst_hit_latency,10
l2p_engine,cell_area_um2,1.07958e+06
l2p_engine,core_area_um2,5.61127e+06
l2p_engine,die_area_um2,5.72057e+06
l2p_engine,excepted_endpoints,0
l2p_engine,exceptions,2
l2p_engine,hold_slack_ns,0.06166
l2p_engine,period_ns,8.333
l2p_engine,power_mw,126.484
l2p_engine,setup_slack_ns,0.335539
l2p_engine,synth_cells,57659
l2p_engine,timed_endpoints,33974
l2p_engine,wire_length_um,5.70121e+06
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
