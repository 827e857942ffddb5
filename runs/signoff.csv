name,figure,value
hac_slice,bench_burst_one_lane_flush_cycles,90
hac_slice,bench_burst_one_record_flush_cycles,30
hac_slice,bench_flush_latency_max,716
hac_slice,bench_flush_latency_mean,96
hac_slice,bench_result_wait_max,1
hac_slice,bench_single_result_flush_cycles,24
hac_slice,bench_tile_cycles,4096
hac_slice,cell_area_um2,5077.47
hac_slice,core_area_um2,12849.1
hac_slice,die_area_um2,12921.2
hac_slice,excepted_endpoints,0
hac_slice,exceptions,2
hac_slice,hold_slack_ns,0.008216
hac_slice,period_ns,0.833
hac_slice,power_mw,100.88
hac_slice,setup_slack_ns,0.023629
hac_slice,synth_cells,29154
hac_slice,timed_endpoints,25416
hac_slice,wire_length_um,250125
hac_slice_a1,bench_burst_one_lane_flush_cycles,90
hac_slice_a1,bench_burst_one_record_flush_cycles,30
hac_slice_a1,bench_flush_latency_max,716
hac_slice_a1,bench_flush_latency_mean,96
hac_slice_a1,bench_result_wait_max,1
hac_slice_a1,bench_single_result_flush_cycles,24
hac_slice_a1,bench_tile_cycles,4096
hac_slice_a1,cell_area_um2,5077.47
hac_slice_a1,core_area_um2,12849.1
hac_slice_a1,die_area_um2,12921.2
hac_slice_a1,excepted_endpoints,0
hac_slice_a1,exceptions,2
hac_slice_a1,hold_slack_ns,0.008216
hac_slice_a1,period_ns,0.833
hac_slice_a1,power_mw,100.88
hac_slice_a1,setup_slack_ns,0.023629
hac_slice_a1,synth_cells,29136
hac_slice_a1,timed_endpoints,25416
hac_slice_a1,wire_length_um,250170
hac_top,bench_burst_one_lane_flush_cycles,90
hac_top,bench_burst_one_record_flush_cycles,30
hac_top,bench_flush_latency_max,716
hac_top,bench_flush_latency_mean,96
hac_top,bench_result_wait_max,1
hac_top,bench_single_result_flush_cycles,24
hac_top,bench_tile_cycles,4096
hac_top,cell_area_um2,5069.12
hac_top,core_area_um2,32920.4
hac_top,die_area_um2,144530
hac_top,excepted_endpoints,8
hac_top,exceptions,3
hac_top,hold_slack_ns,0.019492
hac_top,max_delays_ns,0.4
hac_top,period_ns,0.833
hac_top,power_mw,828.472
hac_top,setup_slack_ns,0.017415
hac_top,synth_cells,18846
hac_top,timed_endpoints,28306
hac_top,wire_length_um,659605
hac_top_a1,bench_burst_one_lane_flush_cycles,90
hac_top_a1,bench_burst_one_record_flush_cycles,30
hac_top_a1,bench_flush_latency_max,716
hac_top_a1,bench_flush_latency_mean,96
hac_top_a1,bench_result_wait_max,1
hac_top_a1,bench_single_result_flush_cycles,24
hac_top_a1,bench_tile_cycles,4096
hac_top_a1,cell_area_um2,5069.12
hac_top_a1,core_area_um2,32920.4
hac_top_a1,die_area_um2,144530
hac_top_a1,excepted_endpoints,8
hac_top_a1,exceptions,3
hac_top_a1,hold_slack_ns,0.019171
hac_top_a1,max_delays_ns,0.4
hac_top_a1,period_ns,0.833
hac_top_a1,power_mw,828.476
hac_top_a1,setup_slack_ns,0.017008
hac_top_a1,synth_cells,18648
hac_top_a1,timed_endpoints,28312
hac_top_a1,wire_length_um,660283
