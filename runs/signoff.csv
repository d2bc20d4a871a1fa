name,figure,value
rsv_slice,cell_area_um2,7276.24
rsv_slice,core_area_um2,16731.5
rsv_slice,die_area_um2,17013.2
rsv_slice,excepted_endpoints,0
rsv_slice,exceptions,2
rsv_slice,hold_slack_ns,0.008895
rsv_slice,period_ns,0.69
rsv_slice,power_mw,73.7
rsv_slice,setup_slack_ns,0.01493
rsv_slice,synth_cells,37822
rsv_slice,timed_endpoints,42942
rsv_slice,wire_length_um,342835
