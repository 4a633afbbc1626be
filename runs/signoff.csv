name,figure,value
disparity_histogram,bench_lanes,2
disparity_histogram,bench_list_cycles,3877
disparity_histogram,bench_queue_list_cycles,3961
disparity_histogram,bench_shift_window_end_ns,145100
disparity_histogram,bench_shift_window_start_ns,105100
disparity_histogram,cell_area_um2,40366.8
disparity_histogram,core_area_um2,805147
disparity_histogram,die_area_um2,844546
disparity_histogram,excepted_endpoints,1316
disparity_histogram,exceptions,12
disparity_histogram,hold_slack_ns,0.042943
disparity_histogram,max_delays_ns,4
disparity_histogram,period_ns,8.695
disparity_histogram,power_mw,11.5609
disparity_histogram,setup_slack_ns,1.09272
disparity_histogram,synth_cells,1008
disparity_histogram,timed_endpoints,4009
disparity_histogram,wire_length_um,449000
obstacle_extractor,bench_lanes,2
obstacle_extractor,bench_list_cycles,3877
obstacle_extractor,bench_queue_list_cycles,3961
obstacle_extractor,bench_shift_window_end_ns,145100
obstacle_extractor,bench_shift_window_start_ns,105100
obstacle_extractor,cell_area_um2,1.08571e+06
obstacle_extractor,core_area_um2,5.48223e+06
obstacle_extractor,die_area_um2,5.51286e+06
obstacle_extractor,excepted_endpoints,31936
obstacle_extractor,exceptions,11
obstacle_extractor,hold_slack_ns,0.070942
obstacle_extractor,list_latency_excess,-987
obstacle_extractor,max_delays_ns,5
obstacle_extractor,period_ns,8.695
obstacle_extractor,power_mw,71.5527
obstacle_extractor,setup_slack_ns,0.287476
obstacle_extractor,synth_cells,49426
obstacle_extractor,timed_endpoints,73355
obstacle_extractor,wire_length_um,5.20573e+06
