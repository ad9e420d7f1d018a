name,figure,value
hjt_slice,bench_build_keys_per_kcycle,500
hjt_slice,bench_probe_keys_per_kcycle,1000
hjt_slice,cell_area_um2,13446.9
hjt_slice,core_area_um2,46049.5
hjt_slice,die_area_um2,47948.4
hjt_slice,excepted_endpoints,0
hjt_slice,exceptions,2
hjt_slice,hold_slack_ns,0.003866
hjt_slice,period_ns,1.2195
hjt_slice,power_mw,75.7959
hjt_slice,setup_slack_ns,0.115407
hjt_slice,synth_cells,50588
hjt_slice,timed_endpoints,104310
hjt_slice,wire_length_um,538831
