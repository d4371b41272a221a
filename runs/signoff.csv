name,figure,value
npa_slice,bench_updates_per_kcycle,250
npa_slice,cell_area_um2,5782.3
npa_slice,core_area_um2,12321
npa_slice,die_area_um2,12834.1
npa_slice,excepted_endpoints,0
npa_slice,exceptions,2
npa_slice,hold_slack_ns,0.010803
npa_slice,period_ns,1
npa_slice,power_mw,23.9384
npa_slice,setup_slack_ns,0.010322
npa_slice,synth_cells,36403
npa_slice,timed_endpoints,20140
npa_slice,wire_length_um,230537
npa_top,bench_updates_per_kcycle,250
npa_top,cell_area_um2,6971.72
npa_top,core_area_um2,174441
npa_top,die_area_um2,178143
npa_top,excepted_endpoints,1412
npa_top,exceptions,8
npa_top,hold_slack_ns,0.027631
npa_top,max_delays_ns,1
npa_top,period_ns,1
npa_top,power_mw,201.738
npa_top,setup_slack_ns,0.005484
npa_top,synth_cells,30218
npa_top,timed_endpoints,27442
npa_top,wire_length_um,488965
