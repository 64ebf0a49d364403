name,figure,value
mctf,bench_cycles,30496
mctf,bench_fields_longest_tile_cycles,65
mctf,bench_fields_update_tile_cycles,51.51
mctf,bench_latency_cycles,8
mctf,bench_offsets_10_late_cycles,0
mctf,bench_offsets_10_predict_tile_cycles,42.68
mctf,bench_offsets_120_late_cycles,-1
mctf,bench_offsets_120_predict_tile_cycles,42.67
mctf,bench_offsets_13_late_cycles,0
mctf,bench_offsets_13_predict_tile_cycles,42.67
mctf,bench_offsets_16_late_cycles,0
mctf,bench_offsets_16_predict_tile_cycles,42.68
mctf,bench_offsets_240_late_cycles,-1
mctf,bench_offsets_240_predict_tile_cycles,42.67
mctf,bench_offsets_2_late_cycles,2
mctf,bench_offsets_2_predict_tile_cycles,43.33
mctf,bench_offsets_4_late_cycles,0
mctf,bench_offsets_4_predict_tile_cycles,42.71
mctf,bench_offsets_5_late_cycles,0
mctf,bench_offsets_5_predict_tile_cycles,42.67
mctf,bench_offsets_64_late_cycles,0
mctf,bench_offsets_64_predict_tile_cycles,42.67
mctf,bench_offsets_7_late_cycles,0
mctf,bench_offsets_7_predict_tile_cycles,42.69
mctf,bench_offsets_jump_10_late_cycles,-1
mctf,bench_offsets_jump_10_predict_tile_cycles,42.66
mctf,bench_offsets_jump_120_late_cycles,-1
mctf,bench_offsets_jump_120_predict_tile_cycles,42.67
mctf,bench_offsets_jump_13_late_cycles,0
mctf,bench_offsets_jump_13_predict_tile_cycles,42.67
mctf,bench_offsets_jump_240_late_cycles,-1
mctf,bench_offsets_jump_240_predict_tile_cycles,42.67
mctf,bench_offsets_jump_2_late_cycles,4
mctf,bench_offsets_jump_2_predict_tile_cycles,43.6
mctf,bench_offsets_jump_4_late_cycles,-1
mctf,bench_offsets_jump_4_predict_tile_cycles,42.64
mctf,bench_offsets_jump_5_late_cycles,-1
mctf,bench_offsets_jump_5_predict_tile_cycles,42.64
mctf,bench_offsets_jump_64_late_cycles,0
mctf,bench_offsets_jump_64_predict_tile_cycles,42.67
mctf,bench_offsets_jump_7_late_cycles,-1
mctf,bench_offsets_jump_7_predict_tile_cycles,42.65
mctf,bench_offsets_late_cycles,0
mctf,bench_offsets_predict_tile_cycles,42.67
mctf,bench_predict_tile_cycles,42.67
mctf,bench_update_tile_cycles,50.5
mctf,cell_area_um2,21561.5
mctf,core_area_um2,52127.1
mctf,die_area_um2,54147.5
mctf,excepted_endpoints,231
mctf,exceptions,17
mctf,hold_slack_ns,0.006432
mctf,max_delays_ns,1
mctf,period_ns,1
mctf,power_mw,124.903
mctf,setup_slack_ns,0.0165
mctf,synth_cells,142980
mctf,timed_endpoints,85988
mctf,wire_length_um,823827
mctf_eco1,bench_cycles,30496
mctf_eco1,bench_fields_longest_tile_cycles,65
mctf_eco1,bench_fields_update_tile_cycles,51.51
mctf_eco1,bench_latency_cycles,8
mctf_eco1,bench_offsets_10_late_cycles,0
mctf_eco1,bench_offsets_10_predict_tile_cycles,42.68
mctf_eco1,bench_offsets_120_late_cycles,-1
mctf_eco1,bench_offsets_120_predict_tile_cycles,42.67
mctf_eco1,bench_offsets_13_late_cycles,0
mctf_eco1,bench_offsets_13_predict_tile_cycles,42.67
mctf_eco1,bench_offsets_16_late_cycles,0
mctf_eco1,bench_offsets_16_predict_tile_cycles,42.68
mctf_eco1,bench_offsets_240_late_cycles,-1
mctf_eco1,bench_offsets_240_predict_tile_cycles,42.67
mctf_eco1,bench_offsets_2_late_cycles,2
mctf_eco1,bench_offsets_2_predict_tile_cycles,43.33
mctf_eco1,bench_offsets_4_late_cycles,0
mctf_eco1,bench_offsets_4_predict_tile_cycles,42.71
mctf_eco1,bench_offsets_5_late_cycles,0
mctf_eco1,bench_offsets_5_predict_tile_cycles,42.67
mctf_eco1,bench_offsets_64_late_cycles,0
mctf_eco1,bench_offsets_64_predict_tile_cycles,42.67
mctf_eco1,bench_offsets_7_late_cycles,0
mctf_eco1,bench_offsets_7_predict_tile_cycles,42.69
mctf_eco1,bench_offsets_late_cycles,0
mctf_eco1,bench_offsets_predict_tile_cycles,42.67
mctf_eco1,bench_predict_tile_cycles,42.67
mctf_eco1,bench_update_tile_cycles,50.5
mctf_eco1,cell_area_um2,21414.5
mctf_eco1,core_area_um2,52127.1
mctf_eco1,die_area_um2,54147.5
mctf_eco1,excepted_endpoints,227
mctf_eco1,exceptions,17
mctf_eco1,hold_slack_ns,0.007301
mctf_eco1,max_delays_ns,1
mctf_eco1,period_ns,1
mctf_eco1,power_mw,125.17
mctf_eco1,setup_slack_ns,0.018477
mctf_eco1,synth_cells,144640
mctf_eco1,timed_endpoints,86006
mctf_eco1,wire_length_um,805433
