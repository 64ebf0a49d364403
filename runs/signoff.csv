name,figure,value
mctf,bench_cycles,30832
mctf,bench_fields_longest_tile_cycles,150
mctf,bench_fields_update_tile_cycles,59.67
mctf,bench_latency_cycles,8
mctf,bench_offsets_predict_tile_cycles,48.33
mctf,bench_predict_tile_cycles,42.67
mctf,bench_update_tile_cycles,51.99
mctf,cell_area_um2,20404.7
mctf,core_area_um2,52127.1
mctf,die_area_um2,54147.5
mctf,excepted_endpoints,227
mctf,exceptions,17
mctf,hold_slack_ns,0.000372
mctf,max_delays_ns,1
mctf,period_ns,1
mctf,power_mw,123.308
mctf,setup_slack_ns,0.017126
mctf,synth_cells,137053
mctf,timed_endpoints,84814
mctf,wire_length_um,705410
