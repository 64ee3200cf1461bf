name,figure,value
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
