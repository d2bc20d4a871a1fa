name,figure,value
rsv_engine,bench_cycles,7896
rsv_engine,bench_longest_read_pause,2426
rsv_engine,bench_pixels_per_cycle,2.075
rsv_engine,bench_pixels_per_cycle_alledge,0.627
rsv_engine,bench_pixels_per_cycle_band,1.906
rsv_engine,bench_read_latency_max,128
rsv_engine,bench_read_latency_min,77
rsv_engine,bench_read_requests,5249
rsv_engine,bench_reg_transfer_cycles,8
rsv_engine,bench_slice0_tiles,11
rsv_engine,bench_slice0_write_share,0.027
rsv_engine,bench_slice1_tiles,11
rsv_engine,bench_slice1_write_share,0.027
rsv_engine,bench_slice2_tiles,11
rsv_engine,bench_slice2_write_share,0.027
rsv_engine,bench_slice3_tiles,11
rsv_engine,bench_slice3_write_share,0.027
rsv_engine,bench_slice4_tiles,10
rsv_engine,bench_slice4_write_share,0.025
rsv_engine,bench_slice5_tiles,10
rsv_engine,bench_slice5_write_share,0.025
rsv_engine,bench_tiles_with_known_slice,64
rsv_engine,bench_weight_write_hold_cycles,1094
rsv_engine,bench_write_stall_cycles,7827
rsv_engine,cell_area_um2,19901.6
rsv_engine,core_area_um2,32119.8
rsv_engine,die_area_um2,142852
rsv_engine,excepted_endpoints,452
rsv_engine,exceptions,9
rsv_engine,hold_slack_ns,0.008425
rsv_engine,max_delays_ns,0.69
rsv_engine,period_ns,0.69
rsv_engine,power_mw,467.646
rsv_engine,setup_slack_ns,0.017572
rsv_engine,synth_cells,66945
rsv_engine,timed_endpoints,144254
rsv_engine,wire_length_um,1.39835e+06
rsv_engine_eco,bench_cycles,8055
rsv_engine_eco,bench_longest_read_pause,2426
rsv_engine_eco,bench_pixels_per_cycle,2.034
rsv_engine_eco,bench_pixels_per_cycle_alledge,0.627
rsv_engine_eco,bench_pixels_per_cycle_band,1.94
rsv_engine_eco,bench_read_latency_max,128
rsv_engine_eco,bench_read_latency_min,77
rsv_engine_eco,bench_read_requests,5411
rsv_engine_eco,bench_reg_transfer_cycles,8
rsv_engine_eco,bench_slice0_tiles,11
rsv_engine_eco,bench_slice0_write_share,0.027
rsv_engine_eco,bench_slice1_tiles,11
rsv_engine_eco,bench_slice1_write_share,0.027
rsv_engine_eco,bench_slice2_tiles,11
rsv_engine_eco,bench_slice2_write_share,0.027
rsv_engine_eco,bench_slice3_tiles,11
rsv_engine_eco,bench_slice3_write_share,0.027
rsv_engine_eco,bench_slice4_tiles,10
rsv_engine_eco,bench_slice4_write_share,0.025
rsv_engine_eco,bench_slice5_tiles,10
rsv_engine_eco,bench_slice5_write_share,0.025
rsv_engine_eco,bench_tiles_with_known_slice,64
rsv_engine_eco,bench_weight_write_hold_cycles,1123
rsv_engine_eco,bench_write_stall_cycles,7827
rsv_engine_eco,cell_area_um2,24218.8
rsv_engine_eco,core_area_um2,32179.8
rsv_engine_eco,die_area_um2,143369
rsv_engine_eco,excepted_endpoints,459
rsv_engine_eco,exceptions,9
rsv_engine_eco,hold_slack_ns,0.012491
rsv_engine_eco,max_delays_ns,0.69
rsv_engine_eco,period_ns,0.69
rsv_engine_eco,power_mw,438.744
rsv_engine_eco,setup_slack_ns,0.005012
rsv_engine_eco,standard_cell_power_mw,18.9198
rsv_engine_eco,synth_cells,82358
rsv_engine_eco,timed_endpoints,183437
rsv_engine_eco,wire_length_um,1.58101e+06
rsv_slice,cell_area_um2,7383.18
rsv_slice,core_area_um2,16808.1
rsv_slice,die_area_um2,17090.4
rsv_slice,excepted_endpoints,0
rsv_slice,exceptions,2
rsv_slice,hold_slack_ns,0.007674
rsv_slice,period_ns,0.69
rsv_slice,power_mw,69.9708
rsv_slice,setup_slack_ns,0.013353
rsv_slice,standard_cell_power_mw,14.9615
rsv_slice,synth_cells,39192
rsv_slice,timed_endpoints,41894
rsv_slice,wire_length_um,345570
