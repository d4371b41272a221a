name,figure,value
npa_slice,bench_updates_per_kcycle,250
npa_slice,cell_area_um2,5864.46
npa_slice,core_area_um2,12321
npa_slice,die_area_um2,12834.1
npa_slice,excepted_endpoints,0
npa_slice,exceptions,2
npa_slice,hold_slack_ns,0.014237
npa_slice,period_ns,1
npa_slice,power_mw,24.0141
npa_slice,setup_slack_ns,0.006255
npa_slice,synth_cells,36402
npa_slice,timed_endpoints,20140
npa_slice,wire_length_um,232325
