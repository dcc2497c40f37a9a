name,figure,value
rop_slice,bench_blend_lanes,4
rop_slice,bench_cycles,20474
rop_slice,bench_evict_bytes_per_clock,32
rop_slice,bench_hit_end_ns,2427
rop_slice,bench_hit_pixels_per_clock,4
rop_slice,bench_hit_start_ns,1402
rop_slice,bench_l2_bytes_per_clock,62.57
rop_slice,bench_l2_lowest_at_latency,29
rop_slice,bench_miss_bytes_per_clock,64
rop_slice,bench_miss_start_ns,2452
rop_slice,cell_area_um2,5931.96
rop_slice,core_area_um2,14744.2
rop_slice,die_area_um2,15284.5
rop_slice,excepted_endpoints,0
rop_slice,exceptions,2
rop_slice,hold_slack_ns,0.013697
rop_slice,period_ns,1
rop_slice,power_mw,84.6457
rop_slice,setup_slack_ns,0.039263
rop_slice,synth_cells,29989
rop_slice,timed_endpoints,34282
rop_slice,wire_length_um,331558
rop_slice_1100,bench_blend_lanes,4
rop_slice_1100,bench_cycles,20510
rop_slice_1100,bench_evict_bytes_per_clock,32
rop_slice_1100,bench_hit_end_ns,2234
rop_slice_1100,bench_hit_pixels_per_clock,4
rop_slice_1100,bench_hit_start_ns,1301
rop_slice_1100,bench_l2_bytes_per_clock,62.42
rop_slice_1100,bench_l2_lowest_at_latency,29
rop_slice_1100,bench_miss_bytes_per_clock,64
rop_slice_1100,bench_miss_start_ns,2256
rop_slice_1100,cell_area_um2,5885.38
rop_slice_1100,core_area_um2,14744.2
rop_slice_1100,die_area_um2,15284.5
rop_slice_1100,excepted_endpoints,0
rop_slice_1100,exceptions,2
rop_slice_1100,hold_slack_ns,0.009931
rop_slice_1100,period_ns,0.909
rop_slice_1100,power_mw,89.72
rop_slice_1100,setup_slack_ns,0.034814
rop_slice_1100,synth_cells,30280
rop_slice_1100,timed_endpoints,34282
rop_slice_1100,wire_length_um,330542
rop_slice_respin,bench_blend_lanes,4
rop_slice_respin,bench_cycles,20474
rop_slice_respin,bench_evict_bytes_per_clock,32
rop_slice_respin,bench_hit_end_ns,2427
rop_slice_respin,bench_hit_pixels_per_clock,4
rop_slice_respin,bench_hit_start_ns,1402
rop_slice_respin,bench_l2_bytes_per_clock,62.57
rop_slice_respin,bench_l2_lowest_at_latency,29
rop_slice_respin,bench_miss_bytes_per_clock,64
rop_slice_respin,bench_miss_start_ns,2452
rop_slice_respin,cell_area_um2,5931.96
rop_slice_respin,core_area_um2,14744.2
rop_slice_respin,die_area_um2,15284.5
rop_slice_respin,excepted_endpoints,0
rop_slice_respin,exceptions,2
rop_slice_respin,hold_slack_ns,0.013699
rop_slice_respin,period_ns,1
rop_slice_respin,power_mw,84.6468
rop_slice_respin,setup_slack_ns,0.038568
rop_slice_respin,synth_cells,29846
rop_slice_respin,timed_endpoints,34282
rop_slice_respin,wire_length_um,331709
rop_top,bench_blend_lanes,4
rop_top,bench_cycles,20474
rop_top,bench_evict_bytes_per_clock,32
rop_top,bench_hit_end_ns,2427
rop_top,bench_hit_pixels_per_clock,4
rop_top,bench_hit_start_ns,1402
rop_top,bench_l2_bytes_per_clock,62.57
rop_top,bench_l2_lowest_at_latency,29
rop_top,bench_miss_bytes_per_clock,64
rop_top,bench_miss_start_ns,2452
rop_top,cell_area_um2,14213.2
rop_top,core_area_um2,109656
rop_top,die_area_um2,111258
rop_top,excepted_endpoints,24
rop_top,exceptions,9
rop_top,hit_throughput_per_lane,1
rop_top,hold_slack_ns,0.011327
rop_top,max_delays_ns,0.5
rop_top,period_ns,1
rop_top,power_mw,409.935
rop_top,setup_slack_ns,0.043598
rop_top,synth_cells,53320
rop_top,timed_endpoints,75046
rop_top,wire_length_um,1.07371e+06
rop_top_1100,bench_blend_lanes,4
rop_top_1100,bench_cycles,20474
rop_top_1100,bench_evict_bytes_per_clock,32
rop_top_1100,bench_hit_end_ns,2209
rop_top_1100,bench_hit_pixels_per_clock,4
rop_top_1100,bench_hit_start_ns,1275
rop_top_1100,bench_l2_bytes_per_clock,62.57
rop_top_1100,bench_l2_lowest_at_latency,29
rop_top_1100,bench_miss_bytes_per_clock,64
rop_top_1100,bench_miss_start_ns,2231
rop_top_1100,cell_area_um2,13878.8
rop_top_1100,core_area_um2,109656
rop_top_1100,die_area_um2,111258
rop_top_1100,excepted_endpoints,28
rop_top_1100,exceptions,9
rop_top_1100,hit_throughput_per_lane,1
rop_top_1100,hold_slack_ns,0.006875
rop_top_1100,max_delays_ns,0.5
rop_top_1100,period_ns,0.909
rop_top_1100,power_mw,436.356
rop_top_1100,setup_slack_ns,0.013305
rop_top_1100,synth_cells,54164
rop_top_1100,timed_endpoints,75066
rop_top_1100,wire_length_um,1.07386e+06
rop_top_respin,bench_blend_lanes,4
rop_top_respin,bench_cycles,20474
rop_top_respin,bench_evict_bytes_per_clock,32
rop_top_respin,bench_hit_end_ns,2427
rop_top_respin,bench_hit_pixels_per_clock,4
rop_top_respin,bench_hit_start_ns,1402
rop_top_respin,bench_l2_bytes_per_clock,62.57
rop_top_respin,bench_l2_lowest_at_latency,29
rop_top_respin,bench_miss_bytes_per_clock,64
rop_top_respin,bench_miss_start_ns,2452
rop_top_respin,cell_area_um2,14121.2
rop_top_respin,core_area_um2,109656
rop_top_respin,die_area_um2,111258
rop_top_respin,excepted_endpoints,26
rop_top_respin,exceptions,11
rop_top_respin,hit_throughput_per_lane,1
rop_top_respin,hold_slack_ns,0.009196
rop_top_respin,max_delays_ns,0.5
rop_top_respin,multicycles,3
rop_top_respin,period_ns,1
rop_top_respin,power_mw,409.988
rop_top_respin,setup_slack_ns,0.050505
rop_top_respin,synth_cells,53366
rop_top_respin,timed_endpoints,75050
rop_top_respin,wire_length_um,1.06487e+06
