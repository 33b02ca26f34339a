name,figure,value
joaquinite,bench_full_load_bytes_per_cycle,2.87
joaquinite,bench_full_load_end_ns,14684.4
joaquinite,bench_full_load_lane0_bytes_per_cycle,0.961
joaquinite,bench_full_load_lane1_bytes_per_cycle,0.961
joaquinite,bench_full_load_lane2_bytes_per_cycle,0.959
joaquinite,bench_full_load_start_ns,242.476
joaquinite,bench_idle_end_ns,2592.24
joaquinite,bench_idle_start_ns,774.241
joaquinite,bench_one_lane_bytes_per_cycle,0.962
joaquinite,bench_one_lane_end_ns,7804.22
joaquinite,bench_one_lane_start_ns,242.476
joaquinite,bench_short_message_latency_cycles,40
joaquinite,bench_whole_messages_bytes_per_cycle,0.485
joaquinite,bench_whole_messages_end_ns,56504.8
joaquinite,bench_whole_messages_start_ns,242.476
joaquinite,cell_area_um2,14589.4
joaquinite,core_area_um2,66495.5
joaquinite,die_area_um2,68761.3
joaquinite,excepted_endpoints,2352
joaquinite,exceptions,34
joaquinite,hold_slack_ns,0.004552
joaquinite,max_delays_ns,16.909
joaquinite,period_ns,0.909
joaquinite,power_mw,98.9045
joaquinite,setup_slack_ns,0.101221
joaquinite,synth_cells,68711
joaquinite,timed_endpoints,158119
joaquinite,wire_length_um,714497
