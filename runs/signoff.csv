name,figure,value
sab_slice,bench_ingress_words_per_cycle,1
sab_slice,bench_release_latency_cycles,8
sab_slice,cell_area_um2,5011.69
sab_slice,core_area_um2,25077.6
sab_slice,die_area_um2,29160
sab_slice,excepted_endpoints,0
sab_slice,exceptions,4
sab_slice,hold_slack_ns,0.008768
sab_slice,period_ns,1
sab_slice,power_mw,45.644
sab_slice,setup_slack_ns,0.018423
sab_slice,synth_cells,24955
sab_slice,timed_endpoints,32926
sab_slice,wire_length_um,344475
sab_slice_f12,bench_ingress_words_per_cycle,1
sab_slice_f12,bench_release_latency_cycles,8
sab_slice_f12,cell_area_um2,5095.17
sab_slice_f12,core_area_um2,25077.6
sab_slice_f12,die_area_um2,29160
sab_slice_f12,excepted_endpoints,0
sab_slice_f12,exceptions,4
sab_slice_f12,hold_slack_ns,0.009687
sab_slice_f12,period_ns,1
sab_slice_f12,power_mw,40.8864
sab_slice_f12,setup_slack_ns,0.01732
sab_slice_f12,synth_cells,24921
sab_slice_f12,timed_endpoints,32926
sab_slice_f12,wire_length_um,335161
sab_slice_f16,bench_ingress_words_per_cycle,1
sab_slice_f16,bench_release_latency_cycles,8
sab_slice_f16,cell_area_um2,5758.21
sab_slice_f16,core_area_um2,26174
sab_slice_f16,die_area_um2,30338.1
sab_slice_f16,excepted_endpoints,0
sab_slice_f16,exceptions,4
sab_slice_f16,hold_slack_ns,0.008805
sab_slice_f16,period_ns,1
sab_slice_f16,power_mw,40.1116
sab_slice_f16,setup_slack_ns,0.021792
sab_slice_f16,synth_cells,28902
sab_slice_f16,timed_endpoints,36270
sab_slice_f16,wire_length_um,362450
sab_slice_f16_g11,bench_ingress_words_per_cycle,1
sab_slice_f16_g11,bench_release_latency_cycles,9
sab_slice_f16_g11,cell_area_um2,5907.06
sab_slice_f16_g11,core_area_um2,26174
sab_slice_f16_g11,die_area_um2,30338.1
sab_slice_f16_g11,excepted_endpoints,0
sab_slice_f16_g11,exceptions,4
sab_slice_f16_g11,hold_slack_ns,0.008757
sab_slice_f16_g11,period_ns,0.909
sab_slice_f16_g11,power_mw,43.7096
sab_slice_f16_g11,setup_slack_ns,0.030131
sab_slice_f16_g11,synth_cells,29507
sab_slice_f16_g11,timed_endpoints,36846
sab_slice_f16_g11,wire_length_um,375131
sab_slice_lp,bench_ingress_words_per_cycle,1
sab_slice_lp,bench_release_latency_cycles,8
sab_slice_lp,cell_area_um2,5011.69
sab_slice_lp,core_area_um2,25077.6
sab_slice_lp,die_area_um2,29160
sab_slice_lp,excepted_endpoints,0
sab_slice_lp,exceptions,4
sab_slice_lp,hold_slack_ns,0.009308
sab_slice_lp,period_ns,1
sab_slice_lp,power_mw,45.5799
sab_slice_lp,setup_slack_ns,0.016901
sab_slice_lp,synth_cells,24955
sab_slice_lp,timed_endpoints,32926
sab_slice_lp,wire_length_um,344475
sab_top,bench_ingress_words_per_cycle,1
sab_top,bench_release_latency_cycles,8
sab_top,cell_area_um2,3799.55
sab_top,core_area_um2,28340.3
sab_top,die_area_um2,152791
sab_top,excepted_endpoints,2625
sab_top,exceptions,11
sab_top,hold_slack_ns,0.006111
sab_top,max_delays_ns,11
sab_top,period_ns,1
sab_top,power_mw,197.804
sab_top,setup_slack_ns,0.040711
sab_top,synth_cells,16870
sab_top,timed_endpoints,29119
sab_top,wire_length_um,517714
sab_top_eco,bench_ingress_words_per_cycle,1
sab_top_eco,bench_release_latency_cycles,8
sab_top_eco,cell_area_um2,3810.7
sab_top_eco,core_area_um2,28340.3
sab_top_eco,die_area_um2,152791
sab_top_eco,excepted_endpoints,2625
sab_top_eco,exceptions,11
sab_top_eco,hold_slack_ns,0.006109
sab_top_eco,max_delays_ns,11
sab_top_eco,period_ns,1
sab_top_eco,power_mw,197.807
sab_top_eco,setup_slack_ns,0.040084
sab_top_eco,synth_cells,16970
sab_top_eco,timed_endpoints,29119
sab_top_eco,wire_length_um,519002
sab_top_f12,bench_ingress_words_per_cycle,1
sab_top_f12,bench_release_latency_cycles,8
sab_top_f12,cell_area_um2,3840.42
sab_top_f12,core_area_um2,28340.3
sab_top_f12,die_area_um2,152791
sab_top_f12,excepted_endpoints,2629
sab_top_f12,exceptions,11
sab_top_f12,hold_slack_ns,0.005827
sab_top_f12,max_delays_ns,11
sab_top_f12,period_ns,1
sab_top_f12,power_mw,177.324
sab_top_f12,setup_slack_ns,0.025068
sab_top_f12,synth_cells,17068
sab_top_f12,timed_endpoints,29151
sab_top_f12,wire_length_um,521659
sab_top_f16,bench_ingress_words_per_cycle,1
sab_top_f16,bench_release_latency_cycles,8
sab_top_f16,cell_area_um2,3838.01
sab_top_f16,core_area_um2,28860.7
sab_top_f16,die_area_um2,158106
sab_top_f16,excepted_endpoints,2629
sab_top_f16,exceptions,11
sab_top_f16,hold_slack_ns,0.005698
sab_top_f16,max_delays_ns,11
sab_top_f16,period_ns,1
sab_top_f16,power_mw,174.083
sab_top_f16,setup_slack_ns,0.019626
sab_top_f16,synth_cells,16983
sab_top_f16,timed_endpoints,29151
sab_top_f16,wire_length_um,524246
sab_top_f16_g11,bench_ingress_words_per_cycle,1
sab_top_f16_g11,bench_release_latency_cycles,9
sab_top_f16_g11,cell_area_um2,5566.6
sab_top_f16_g11,core_area_um2,28860.7
sab_top_f16_g11,die_area_um2,158106
sab_top_f16_g11,excepted_endpoints,2231
sab_top_f16_g11,exceptions,11
sab_top_f16_g11,hold_slack_ns,0.005161
sab_top_f16_g11,max_delays_ns,10.909
sab_top_f16_g11,period_ns,0.909
sab_top_f16_g11,power_mw,191.426
sab_top_f16_g11,setup_slack_ns,0.022168
sab_top_f16_g11,synth_cells,26052
sab_top_f16_g11,timed_endpoints,39637
sab_top_f16_g11,wire_length_um,556961
sab_top_lp,bench_ingress_words_per_cycle,1
sab_top_lp,bench_release_latency_cycles,8
sab_top_lp,cell_area_um2,3810.7
sab_top_lp,core_area_um2,28340.3
sab_top_lp,die_area_um2,152791
sab_top_lp,excepted_endpoints,2625
sab_top_lp,exceptions,11
sab_top_lp,hold_slack_ns,0.006109
sab_top_lp,max_delays_ns,11
sab_top_lp,period_ns,1
sab_top_lp,power_mw,197.503
sab_top_lp,setup_slack_ns,0.026871
sab_top_lp,synth_cells,16970
sab_top_lp,timed_endpoints,29119
sab_top_lp,wire_length_um,519002
