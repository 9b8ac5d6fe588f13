name,figure,value
flt_lane,bench_cycles,5959
flt_lane,bench_heads_per_kcycle,2000
flt_lane,bench_verdict_latency_cycles,15
flt_lane,cell_area_um2,3281.86
flt_lane,core_area_um2,15088.6
flt_lane,die_area_um2,15629.8
flt_lane,excepted_endpoints,0
flt_lane,exceptions,4
flt_lane,hold_slack_ns,-0.000874
flt_lane,period_ns,1.176
flt_lane,power_mw,32.1867
flt_lane,setup_slack_ns,-0.012428
flt_lane,synth_cells,24708
flt_lane,timed_endpoints,13146
flt_lane,wire_length_um,338201
sta_stats,bench_cycles,5959
sta_stats,bench_heads_per_kcycle,2000
sta_stats,bench_verdict_latency_cycles,15
sta_stats,cell_area_um2,6905.64
sta_stats,core_area_um2,17983.1
sta_stats,die_area_um2,18568.2
sta_stats,excepted_endpoints,0
sta_stats,exceptions,4
sta_stats,hold_slack_ns,0.003037
sta_stats,period_ns,1.176
sta_stats,power_mw,48.8779
sta_stats,setup_slack_ns,0.000909
sta_stats,synth_cells,40898
sta_stats,timed_endpoints,33910
sta_stats,wire_length_um,342739
sta_stats-eco2,bench_cycles,5959
sta_stats-eco2,bench_heads_per_kcycle,2000
sta_stats-eco2,bench_verdict_latency_cycles,15
sta_stats-eco2,cell_area_um2,6913.21
sta_stats-eco2,core_area_um2,17983.1
sta_stats-eco2,die_area_um2,18568.2
sta_stats-eco2,eco_changed_cells_pct,0.200256
sta_stats-eco2,excepted_endpoints,0
sta_stats-eco2,exceptions,4
sta_stats-eco2,hold_slack_ns,0.011419
sta_stats-eco2,period_ns,1.176
sta_stats-eco2,power_mw,48.8732
sta_stats-eco2,setup_slack_ns,0.02776
sta_stats-eco2,synth_cells,41065
sta_stats-eco2,timed_endpoints,33918
sta_stats-eco2,wire_length_um,342150
