name,figure,value
joaquinite,bench_full_load_bytes_per_cycle,2.87
joaquinite,bench_full_load_end_ns,12422.8
joaquinite,bench_full_load_lane0_bytes_per_cycle,0.961
joaquinite,bench_full_load_lane1_bytes_per_cycle,0.961
joaquinite,bench_full_load_lane2_bytes_per_cycle,0.959
joaquinite,bench_full_load_start_ns,205.131
joaquinite,bench_idle_end_ns,2312.19
joaquinite,bench_idle_start_ns,774.191
joaquinite,bench_one_lane_bytes_per_cycle,0.962
joaquinite,bench_one_lane_end_ns,6602.25
joaquinite,bench_one_lane_start_ns,205.131
joaquinite,bench_short_message_latency_cycles,40
joaquinite,bench_whole_messages_bytes_per_cycle,0.485
joaquinite,bench_whole_messages_end_ns,47802.2
joaquinite,bench_whole_messages_start_ns,205.131
joaquinite,cell_area_um2,14620
joaquinite,core_area_um2,66744.8
joaquinite,die_area_um2,69014.9
joaquinite,excepted_endpoints,2344
joaquinite,exceptions,34
joaquinite,hold_slack_ns,0.004802
joaquinite,max_delays_ns,16.769
joaquinite,period_ns,0.769
joaquinite,power_mw,117.177
joaquinite,setup_slack_ns,0.025111
joaquinite,synth_cells,68965
joaquinite,timed_endpoints,157977
joaquinite,wire_length_um,722910
