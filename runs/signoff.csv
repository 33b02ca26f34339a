name,figure,value
joaquinite,bench_full_load_bytes_per_cycle,2.886
joaquinite,bench_full_load_end_ns,14606.3
joaquinite,bench_full_load_lane0_bytes_per_cycle,0.963
joaquinite,bench_full_load_lane1_bytes_per_cycle,0.964
joaquinite,bench_full_load_lane2_bytes_per_cycle,0.965
joaquinite,bench_full_load_start_ns,242.476
joaquinite,bench_idle_end_ns,2592.24
joaquinite,bench_idle_start_ns,774.241
joaquinite,bench_one_lane_bytes_per_cycle,0.964
joaquinite,bench_one_lane_end_ns,7785.13
joaquinite,bench_one_lane_start_ns,242.476
joaquinite,bench_short_message_latency_cycles,40
joaquinite,bench_whole_messages_bytes_per_cycle,0.487
joaquinite,bench_whole_messages_end_ns,56237.6
joaquinite,bench_whole_messages_start_ns,242.476
joaquinite,cell_area_um2,18721.4
joaquinite,core_area_um2,70588
joaquinite,die_area_um2,72922
joaquinite,excepted_endpoints,1804
joaquinite,exceptions,34
joaquinite,hold_slack_ns,0.002068
joaquinite,max_delays_ns,16.909
joaquinite,period_ns,0.909
joaquinite,power_mw,117.063
joaquinite,setup_slack_ns,0.091507
joaquinite,synth_cells,78155
joaquinite,timed_endpoints,186525
joaquinite,wire_length_um,835494
