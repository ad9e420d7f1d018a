name,figure,value
hjt_slice,bench_build_keys_per_kcycle,500
hjt_slice,bench_probe_keys_per_kcycle,1000
hjt_slice,cell_area_um2,13571.7
hjt_slice,core_area_um2,45951.6
hjt_slice,die_area_um2,48169.2
hjt_slice,excepted_endpoints,0
hjt_slice,exceptions,2
hjt_slice,hold_slack_ns,0.010171
hjt_slice,period_ns,1.2195
hjt_slice,power_mw,75.8368
hjt_slice,setup_slack_ns,0.189317
hjt_slice,synth_cells,50588
hjt_slice,timed_endpoints,104310
hjt_slice,wire_length_um,545648
