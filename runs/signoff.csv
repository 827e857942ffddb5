name,figure,value
hac_slice,bench_burst_one_lane_flush_cycles,90
hac_slice,bench_burst_one_record_flush_cycles,30
hac_slice,bench_flush_latency_max,716
hac_slice,bench_flush_latency_mean,96
hac_slice,bench_result_wait_max,1
hac_slice,bench_single_result_flush_cycles,24
hac_slice,bench_tile_cycles,4096
hac_slice,cell_area_um2,5072.86
hac_slice,core_area_um2,12849.1
hac_slice,die_area_um2,12921.2
hac_slice,excepted_endpoints,0
hac_slice,exceptions,2
hac_slice,hold_slack_ns,0.009183
hac_slice,period_ns,0.833
hac_slice,power_mw,100.926
hac_slice,setup_slack_ns,0.022236
hac_slice,synth_cells,28943
hac_slice,timed_endpoints,25436
hac_slice,wire_length_um,259004
hac_slice_a1,bench_burst_one_lane_flush_cycles,90
hac_slice_a1,bench_burst_one_record_flush_cycles,30
hac_slice_a1,bench_flush_latency_max,716
hac_slice_a1,bench_flush_latency_mean,96
hac_slice_a1,bench_result_wait_max,1
hac_slice_a1,bench_single_result_flush_cycles,24
hac_slice_a1,bench_tile_cycles,4096
hac_slice_a1,cell_area_um2,5072.86
hac_slice_a1,core_area_um2,12849.1
hac_slice_a1,die_area_um2,12921.2
hac_slice_a1,excepted_endpoints,0
hac_slice_a1,exceptions,2
hac_slice_a1,hold_slack_ns,0.009183
hac_slice_a1,period_ns,0.833
hac_slice_a1,power_mw,100.926
hac_slice_a1,setup_slack_ns,0.022236
hac_slice_a1,synth_cells,28596
hac_slice_a1,timed_endpoints,25436
hac_slice_a1,wire_length_um,258995
hac_top,bench_burst_one_lane_flush_cycles,90
hac_top,bench_burst_one_record_flush_cycles,30
hac_top,bench_flush_latency_max,716
hac_top,bench_flush_latency_mean,96
hac_top,bench_result_wait_max,1
hac_top,bench_single_result_flush_cycles,24
hac_top,bench_tile_cycles,4096
hac_top,cell_area_um2,5068.56
hac_top,core_area_um2,32920.4
hac_top,die_area_um2,144530
hac_top,excepted_endpoints,8
hac_top,exceptions,3
hac_top,hold_slack_ns,0.011344
hac_top,max_delays_ns,0.4
hac_top,period_ns,0.833
hac_top,power_mw,828.588
hac_top,setup_slack_ns,0.023455
hac_top,synth_cells,18665
hac_top,timed_endpoints,28194
hac_top,wire_length_um,657072
hac_top_a1,bench_burst_one_lane_flush_cycles,90
hac_top_a1,bench_burst_one_record_flush_cycles,30
hac_top_a1,bench_flush_latency_max,716
hac_top_a1,bench_flush_latency_mean,96
hac_top_a1,bench_result_wait_max,1
hac_top_a1,bench_single_result_flush_cycles,24
hac_top_a1,bench_tile_cycles,4096
hac_top_a1,cell_area_um2,5068.56
hac_top_a1,core_area_um2,32920.4
hac_top_a1,die_area_um2,144530
hac_top_a1,excepted_endpoints,8
hac_top_a1,exceptions,3
hac_top_a1,hold_slack_ns,0.011452
hac_top_a1,max_delays_ns,0.4
hac_top_a1,period_ns,0.833
hac_top_a1,power_mw,828.592
hac_top_a1,setup_slack_ns,0.02392
hac_top_a1,synth_cells,18456
hac_top_a1,timed_endpoints,28200
hac_top_a1,wire_length_um,657749
