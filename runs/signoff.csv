name,figure,value
sab_slice,bench_ingress_words_per_cycle,1
sab_slice,bench_release_latency_cycles,8
sab_slice,cell_area_um2,5088.89
sab_slice,core_area_um2,25077.6
sab_slice,die_area_um2,29160
sab_slice,excepted_endpoints,0
sab_slice,exceptions,4
sab_slice,hold_slack_ns,0.007433
sab_slice,period_ns,1
sab_slice,power_mw,45.6487
sab_slice,setup_slack_ns,0.042296
sab_slice,synth_cells,24955
sab_slice,timed_endpoints,32926
sab_slice,wire_length_um,353642
