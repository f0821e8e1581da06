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
rxc_1g25,bench_classified_mpps,20.823
rxc_1g25,bench_cycles,28799
rxc_1g25,bench_decision_latency_max,70
rxc_1g25,bench_key_backlog_max,4
rxc_1g25,bench_key_wait_max,140
rxc_1g25,bench_offered_mpps,20.823
rxc_1g25,bench_window_end_ns,17041
rxc_1g25,bench_window_start_ns,6956
rxc_1g25,cell_area_um2,17457
rxc_1g25,core_area_um2,63160.6
rxc_1g25,die_area_um2,65395.4
rxc_1g25,excepted_endpoints,1947
rxc_1g25,exceptions,25
rxc_1g25,hold_slack_ns,0.00976
rxc_1g25,max_delays_ns,8
rxc_1g25,period_ns,0.8
rxc_1g25,power_mw,132.143
rxc_1g25,setup_slack_ns,0.057119
rxc_1g25,synth_cells,93080
rxc_1g25,timed_endpoints,103185
rxc_1g25,wire_length_um,1.00516e+06
rxc_pause_disable,bench_classified_mpps,20.833
rxc_pause_disable,bench_cycles,26675
rxc_pause_disable,bench_decision_latency_max,70
rxc_pause_disable,bench_key_backlog_max,5
rxc_pause_disable,bench_key_wait_max,148
rxc_pause_disable,bench_offered_mpps,20.833
rxc_pause_disable,bench_window_end_ns,17585
rxc_pause_disable,bench_window_start_ns,7505
rxc_pause_disable,cell_area_um2,15971.3
rxc_pause_disable,core_area_um2,63160.6
rxc_pause_disable,die_area_um2,65395.4
rxc_pause_disable,excepted_endpoints,1927
rxc_pause_disable,exceptions,25
rxc_pause_disable,hold_slack_ns,0.00153
rxc_pause_disable,max_delays_ns,8.4445
rxc_pause_disable,period_ns,0.8889
rxc_pause_disable,power_mw,117.749
rxc_pause_disable,setup_slack_ns,0.05228
rxc_pause_disable,synth_cells,87143
rxc_pause_disable,timed_endpoints,95277
rxc_pause_disable,wire_length_um,1.0042e+06
rxc_port_prio,bench_classified_mpps,20.833
rxc_port_prio,bench_cycles,26675
rxc_port_prio,bench_decision_latency_max,70
rxc_port_prio,bench_key_backlog_max,5
rxc_port_prio,bench_key_wait_max,148
rxc_port_prio,bench_offered_mpps,20.833
rxc_port_prio,bench_window_end_ns,17585
rxc_port_prio,bench_window_start_ns,7505
rxc_port_prio,cell_area_um2,15836.5
rxc_port_prio,core_area_um2,63160.6
rxc_port_prio,die_area_um2,65395.4
rxc_port_prio,excepted_endpoints,1927
rxc_port_prio,exceptions,25
rxc_port_prio,hold_slack_ns,0.00148
rxc_port_prio,max_delays_ns,8.4445
rxc_port_prio,period_ns,0.8889
rxc_port_prio,power_mw,117.746
rxc_port_prio,setup_slack_ns,0.077401
rxc_port_prio,synth_cells,88043
rxc_port_prio,timed_endpoints,95277
rxc_port_prio,wire_length_um,1.00278e+06
rxc_spare_cells,bench_classified_mpps,20.833
rxc_spare_cells,bench_cycles,26675
rxc_spare_cells,bench_decision_latency_max,70
rxc_spare_cells,bench_key_backlog_max,5
rxc_spare_cells,bench_key_wait_max,148
rxc_spare_cells,bench_offered_mpps,20.833
rxc_spare_cells,bench_window_end_ns,17585
rxc_spare_cells,bench_window_start_ns,7505
rxc_spare_cells,cell_area_um2,15971.3
rxc_spare_cells,core_area_um2,63160.6
rxc_spare_cells,die_area_um2,65395.4
rxc_spare_cells,excepted_endpoints,1927
rxc_spare_cells,exceptions,25
rxc_spare_cells,hold_slack_ns,0.001529
rxc_spare_cells,max_delays_ns,8.4445
rxc_spare_cells,period_ns,0.8889
rxc_spare_cells,power_mw,117.747
rxc_spare_cells,setup_slack_ns,0.077329
rxc_spare_cells,synth_cells,88043
rxc_spare_cells,timed_endpoints,95277
rxc_spare_cells,wire_length_um,1.00364e+06
