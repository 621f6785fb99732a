name,figure,value
emb_slice,bench_cycles,11323
emb_slice,bench_miss_ratio,0.0348
emb_slice,bench_pool_lanes,4
emb_slice,bench_request_latency_cycles,9
emb_slice,bench_single_lookup_cycles_per_sample,16
emb_slice,bench_slice_cycles_per_lookup,8.197
emb_slice,bench_window_end_ns,12694.3
emb_slice,bench_window_start_ns,3286.3
emb_slice,cell_area_um2,12164.3
emb_slice,core_area_um2,30446.8
emb_slice,die_area_um2,31218.5
emb_slice,excepted_endpoints,0
emb_slice,exceptions,8
emb_slice,hold_slack_ns,0.002007
emb_slice,period_ns,1.176
emb_slice,power_mw,51.5404
emb_slice,setup_slack_ns,0.012051
emb_slice,synth_cells,76779
emb_slice,timed_endpoints,132904
emb_slice,wire_length_um,575279
