name,figure,value
cmt,bench_hit_latency_cycles,13
cmt,bench_hit_translations_per_kcycle,1000
cmt,cell_area_um2,8333.99
cmt,core_area_um2,235531
cmt,die_area_um2,235902
cmt,excepted_endpoints,1460
cmt,exceptions,8
cmt,hold_slack_ns,0.000646
cmt,max_delays_ns,0.8
cmt,period_ns,0.8888
cmt,power_mw,282.057
cmt,setup_slack_ns,0.013999
cmt,synth_cells,36836
cmt,timed_endpoints,45193
cmt,wire_length_um,864334
cmt_b0,bench_hit_latency_cycles,13
cmt_b0,bench_hit_translations_per_kcycle,1000
cmt_b0,cell_area_um2,8360.76
cmt_b0,core_area_um2,235531
cmt_b0,die_area_um2,235902
cmt_b0,excepted_endpoints,1460
cmt_b0,exceptions,8
cmt_b0,hold_slack_ns,0.003474
cmt_b0,max_delays_ns,0.8
cmt_b0,period_ns,0.8888
cmt_b0,power_mw,282.286
cmt_b0,setup_slack_ns,0.01345
cmt_b0,synth_cells,36836
cmt_b0,timed_endpoints,45193
cmt_b0,wire_length_um,894225
cmt_slice,bench_hit_latency_cycles,13
cmt_slice,bench_hit_translations_per_kcycle,1000
cmt_slice,cell_area_um2,4705.87
cmt_slice,core_area_um2,20663.5
cmt_slice,die_area_um2,21320.7
cmt_slice,excepted_endpoints,0
cmt_slice,exceptions,1
cmt_slice,hold_slack_ns,0.009882
cmt_slice,period_ns,0.8888
cmt_slice,power_mw,33.6961
cmt_slice,setup_slack_ns,0.00354
cmt_slice,synth_cells,29611
cmt_slice,timed_endpoints,20746
cmt_slice,wire_length_um,255494
