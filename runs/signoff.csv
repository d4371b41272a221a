name,figure,value
npa_slice,bench_updates_per_kcycle,250
npa_slice,cell_area_um2,5779.89
npa_slice,core_area_um2,12325.3
npa_slice,die_area_um2,12838.5
npa_slice,excepted_endpoints,0
npa_slice,exceptions,2
npa_slice,hold_slack_ns,0.003821
npa_slice,period_ns,1
npa_slice,power_mw,23.922
npa_slice,setup_slack_ns,0.006294
npa_slice,synth_cells,36472
npa_slice,timed_endpoints,20140
npa_slice,wire_length_um,230433
npa_slice_eco,bench_updates_per_kcycle,250
npa_slice_eco,cell_area_um2,5794.5
npa_slice_eco,core_area_um2,12325.3
npa_slice_eco,die_area_um2,12838.5
npa_slice_eco,excepted_endpoints,0
npa_slice_eco,exceptions,2
npa_slice_eco,hold_slack_ns,0.00511
npa_slice_eco,period_ns,1
npa_slice_eco,power_mw,23.9816
npa_slice_eco,setup_slack_ns,0.006333
npa_slice_eco,synth_cells,37157
npa_slice_eco,timed_endpoints,20150
npa_slice_eco,wire_length_um,231450
npa_top,bench_updates_per_kcycle,250
npa_top,cell_area_um2,6972.96
npa_top,core_area_um2,174441
npa_top,die_area_um2,178143
npa_top,excepted_endpoints,1412
npa_top,exceptions,8
npa_top,hold_slack_ns,0.021168
npa_top,max_delays_ns,1
npa_top,period_ns,1
npa_top,power_mw,201.518
npa_top,setup_slack_ns,0.002222
npa_top,synth_cells,30218
npa_top,timed_endpoints,27442
npa_top,wire_length_um,485926
npa_top_eco,bench_updates_per_kcycle,250
npa_top_eco,cell_area_um2,6972.96
npa_top_eco,core_area_um2,174441
npa_top_eco,die_area_um2,178143
npa_top_eco,excepted_endpoints,1412
npa_top_eco,exceptions,8
npa_top_eco,hold_slack_ns,0.021168
npa_top_eco,max_delays_ns,1
npa_top_eco,period_ns,1
npa_top_eco,power_mw,202.007
npa_top_eco,setup_slack_ns,0.00824
npa_top_eco,synth_cells,30218
npa_top_eco,timed_endpoints,27442
npa_top_eco,wire_length_um,485926
