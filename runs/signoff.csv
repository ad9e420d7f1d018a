name,figure,value
hjt_slice,bench_build_keys_per_kcycle,500
hjt_slice,bench_probe_keys_per_kcycle,1000
hjt_slice,cell_area_um2,13674.8
hjt_slice,core_area_um2,45951.6
hjt_slice,die_area_um2,48169.2
hjt_slice,excepted_endpoints,0
hjt_slice,exceptions,2
hjt_slice,hold_slack_ns,0.011073
hjt_slice,period_ns,1.2195
hjt_slice,power_mw,75.9127
hjt_slice,setup_slack_ns,0.079557
hjt_slice,synth_cells,49715
hjt_slice,timed_endpoints,104432
hjt_slice,wire_length_um,552047
hjt_slice_1000,bench_build_keys_per_kcycle,500
hjt_slice_1000,bench_probe_keys_per_kcycle,1000
hjt_slice_1000,cell_area_um2,13675
hjt_slice_1000,core_area_um2,45951.6
hjt_slice_1000,die_area_um2,48169.2
hjt_slice_1000,eco_touched_share,0.00119121
hjt_slice_1000,excepted_endpoints,0
hjt_slice_1000,exceptions,2
hjt_slice_1000,hold_slack_ns,0.012012
hjt_slice_1000,period_ns,1
hjt_slice_1000,power_mw,84.4031
hjt_slice_1000,setup_slack_ns,0.009413
hjt_slice_1000,synth_cells,49715
hjt_slice_1000,timed_endpoints,104432
hjt_slice_1000,wire_length_um,551503
hjt_slice_850,bench_build_keys_per_kcycle,500
hjt_slice_850,bench_probe_keys_per_kcycle,1000
hjt_slice_850,cell_area_um2,13674.8
hjt_slice_850,core_area_um2,45951.6
hjt_slice_850,die_area_um2,48169.2
hjt_slice_850,eco_touched_share,0
hjt_slice_850,excepted_endpoints,0
hjt_slice_850,exceptions,2
hjt_slice_850,hold_slack_ns,0.011073
hjt_slice_850,period_ns,1.176
hjt_slice_850,power_mw,77.3571
hjt_slice_850,setup_slack_ns,0.054812
hjt_slice_850,synth_cells,49715
hjt_slice_850,timed_endpoints,104432
hjt_slice_850,wire_length_um,552047
