name,figure,value
hac_slice,bench_burst_one_lane_flush_cycles,90
hac_slice,bench_burst_one_record_flush_cycles,30
hac_slice,bench_flush_latency_max,716
hac_slice,bench_flush_latency_mean,96
hac_slice,bench_result_wait_max,1
hac_slice,bench_single_result_flush_cycles,24
hac_slice,bench_tile_cycles,4096
hac_slice,cell_area_um2,5074.79
hac_slice,core_area_um2,12849.1
hac_slice,die_area_um2,12921.2
hac_slice,excepted_endpoints,0
hac_slice,exceptions,2
hac_slice,hold_slack_ns,0.008792
hac_slice,period_ns,0.833
hac_slice,power_mw,100.906
hac_slice,setup_slack_ns,0.027067
hac_slice,synth_cells,28882
hac_slice,timed_endpoints,25426
hac_slice,wire_length_um,253574
