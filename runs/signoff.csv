name,figure,value
l2p_bank,bench_hit_latency_cycles,10
l2p_bank,bench_lookups_per_cycle,1.719
l2p_bank,cell_area_um2,214858
l2p_bank,core_area_um2,774241
l2p_bank,die_area_um2,789308
l2p_bank,excepted_endpoints,0
l2p_bank,exceptions,2
l2p_bank,hold_slack_ns,0.096457
l2p_bank,period_ns,8.333
l2p_bank,power_mw,16.9968
l2p_bank,setup_slack_ns,0.672118
l2p_bank,synth_cells,8144
l2p_bank,timed_endpoints,8475
l2p_bank,wire_length_um,789118
l2p_engine,bench_hit_latency_cycles,10
l2p_engine,bench_lookups_per_cycle,1.726
l2p_engine,cell_area_um2,974745
l2p_engine,core_area_um2,5.65445e+06
l2p_engine,die_area_um2,5.75823e+06
l2p_engine,excepted_endpoints,0
l2p_engine,exceptions,2
l2p_engine,hold_slack_ns,0.067493
l2p_engine,period_ns,8.333
l2p_engine,power_mw,148.005
l2p_engine,setup_slack_ns,-1.44641
l2p_engine,synth_cells,54841
l2p_engine,timed_endpoints,32876
l2p_engine,wire_length_um,5.4632e+06
