name,figure,value
d2d_link,bench_nak_replay_cycles,5
d2d_link,bench_reads_per_kcycle,1000
d2d_link,bench_request_latency_cycles,10
d2d_link,bench_writes_per_kcycle,500
d2d_link,cell_area_um2,2448.04
d2d_link,core_area_um2,6721.96
d2d_link,die_area_um2,6901.36
d2d_link,excepted_endpoints,0
d2d_link,exceptions,2
d2d_link,hold_slack_ns,0.010458
d2d_link,period_ns,0.833
d2d_link,power_mw,58.6587
d2d_link,setup_slack_ns,0.030832
d2d_link,synth_cells,11817
d2d_link,timed_endpoints,14464
d2d_link,wire_length_um,181065
d2d_link_eco,bench_nak_replay_cycles,5
d2d_link_eco,bench_reads_per_kcycle,1000
d2d_link_eco,bench_request_latency_cycles,10
d2d_link_eco,bench_writes_per_kcycle,500
d2d_link_eco,cell_area_um2,2459.49
d2d_link_eco,core_area_um2,6721.96
d2d_link_eco,die_area_um2,6901.36
d2d_link_eco,excepted_endpoints,0
d2d_link_eco,exceptions,2
d2d_link_eco,hold_slack_ns,0.009889
d2d_link_eco,period_ns,0.833
d2d_link_eco,power_mw,58.7635
d2d_link_eco,setup_slack_ns,0.049025
d2d_link_eco,synth_cells,11883
d2d_link_eco,timed_endpoints,14464
d2d_link_eco,wire_length_um,184460
d2d_top,bench_nak_replay_cycles,5
d2d_top,bench_reads_per_kcycle,1000
d2d_top,bench_request_latency_cycles,10
d2d_top,bench_writes_per_kcycle,500
d2d_top,cell_area_um2,3029.99
d2d_top,core_area_um2,37715.3
d2d_top,die_area_um2,37715.3
d2d_top,excepted_endpoints,0
d2d_top,exceptions,2
d2d_top,hold_slack_ns,0.007705
d2d_top,period_ns,0.833
d2d_top,power_mw,278.21
d2d_top,setup_slack_ns,0.003607
d2d_top,synth_cells,15124
d2d_top,timed_endpoints,21440
d2d_top,wire_length_um,161474
d2d_top_eco,bench_nak_replay_cycles,5
d2d_top_eco,bench_reads_per_kcycle,1000
d2d_top_eco,bench_request_latency_cycles,10
d2d_top_eco,bench_writes_per_kcycle,500
d2d_top_eco,cell_area_um2,3050.24
d2d_top_eco,core_area_um2,37715.3
d2d_top_eco,die_area_um2,37715.3
d2d_top_eco,excepted_endpoints,0
d2d_top_eco,exceptions,2
d2d_top_eco,hold_slack_ns,0.008158
d2d_top_eco,period_ns,0.833
d2d_top_eco,power_mw,278.881
d2d_top_eco,setup_slack_ns,0.016986
d2d_top_eco,synth_cells,15117
d2d_top_eco,timed_endpoints,21440
d2d_top_eco,wire_length_um,161457
