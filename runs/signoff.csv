name,figure,value
sta_stats,bench_cycles,5837
sta_stats,bench_heads_per_kcycle,2000
sta_stats,bench_verdict_latency_cycles,15
sta_stats,cell_area_um2,6446.47
sta_stats,core_area_um2,18044.7
sta_stats,die_area_um2,18630.7
sta_stats,excepted_endpoints,0
sta_stats,exceptions,4
sta_stats,hold_slack_ns,0.00415
sta_stats,period_ns,1.176
sta_stats,power_mw,48.6855
sta_stats,setup_slack_ns,0.031016
sta_stats,synth_cells,38070
sta_stats,timed_endpoints,32626
sta_stats,wire_length_um,320653
