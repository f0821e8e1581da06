name,figure,value
rxc,bench_classified_mpps,20.833
rxc,bench_cycles,26675
rxc,bench_decision_latency_max,70
rxc,bench_key_backlog_max,5
rxc,bench_key_wait_max,148
rxc,bench_offered_mpps,20.833
rxc,bench_window_end_ns,17585
rxc,bench_window_start_ns,7505
rxc,cell_area_um2,15794.5
rxc,core_area_um2,63160.6
rxc,die_area_um2,65395.4
rxc,excepted_endpoints,1927
rxc,exceptions,25
rxc,hold_slack_ns,0.000564
rxc,max_delays_ns,8.4445
rxc,period_ns,0.8889
rxc,power_mw,117.672
rxc,setup_slack_ns,0.087009
rxc,synth_cells,87582
rxc,timed_endpoints,95197
rxc,wire_length_um,978529
