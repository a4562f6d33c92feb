name,figure,value
pbm,bench_admission_burst_misses,0
pbm,bench_admission_latency,6
pbm,bench_chain_latency,6
pbm,bench_core_reset_ring_lost,0
pbm,bench_cycles,11089
pbm,bench_drop_walk_late,0
pbm,bench_enqueue_rate,0.98
pbm,bench_incast_access_count_read,52
pbm,bench_incast_access_forward,100
pbm,bench_incast_access_quiet_read,44
pbm,bench_incast_access_scratch_read,83
pbm,bench_incast_access_transmit_hold,7
pbm,bench_incast_access_transmit_rate,1.258
pbm,bench_incast_admission_rate,1
pbm,bench_incast_transmit_rate,2
pbm,bench_late_drop_incast_misses,0
pbm,bench_link_overtake_on_time,32
pbm,bench_spread_enqueue_rate,1
pbm,bench_spread_transmit_rate,2
pbm,bench_transmit_rate,1.776
pbm,cell_area_um2,3266.11
pbm,core_area_um2,77499.1
pbm,die_area_um2,79088.2
pbm,excepted_endpoints,452
pbm,exceptions,10
pbm,hold_slack_ns,0.003516
pbm,max_delays_ns,0.8888
pbm,period_ns,0.8888
pbm,power_mw,398.274
pbm,setup_slack_ns,0.012298
pbm,synth_cells,15830
pbm,timed_endpoints,13953
pbm,wire_length_um,370192
pbm_b0,bench_admission_burst_misses,0
pbm_b0,bench_admission_latency,6
pbm_b0,bench_chain_latency,6
pbm_b0,bench_core_reset_ring_lost,0
pbm_b0,bench_cycles,11338
pbm_b0,bench_drop_walk_late,0
pbm_b0,bench_enqueue_rate,0.972
pbm_b0,bench_incast_access_count_read,52
pbm_b0,bench_incast_access_forward,100
pbm_b0,bench_incast_access_quiet_read,44
pbm_b0,bench_incast_access_scratch_read,83
pbm_b0,bench_incast_access_transmit_hold,7
pbm_b0,bench_incast_access_transmit_rate,1.258
pbm_b0,bench_incast_admission_rate,1
pbm_b0,bench_incast_transmit_rate,2
pbm_b0,bench_late_drop_incast_misses,0
pbm_b0,bench_link_overtake_on_time,32
pbm_b0,bench_reclaim_share,0.407
pbm_b0,bench_small_queue_admits,88
pbm_b0,bench_small_queue_misses,0
pbm_b0,bench_spread_enqueue_rate,1
pbm_b0,bench_spread_transmit_rate,2
pbm_b0,bench_transmit_rate,1.892
pbm_b0,cell_area_um2,3266.11
pbm_b0,core_area_um2,77499.1
pbm_b0,die_area_um2,79088.2
pbm_b0,excepted_endpoints,452
pbm_b0,exceptions,10
pbm_b0,hold_slack_ns,0.003516
pbm_b0,max_delays_ns,0.8888
pbm_b0,period_ns,0.8888
pbm_b0,power_mw,398.457
pbm_b0,setup_slack_ns,0.012297
pbm_b0,synth_cells,15830
pbm_b0,timed_endpoints,13953
pbm_b0,wire_length_um,370192
pbm_b0_bank_a0,bench_admission_burst_misses,0
pbm_b0_bank_a0,bench_admission_latency,6
pbm_b0_bank_a0,bench_chain_latency,6
pbm_b0_bank_a0,bench_core_reset_ring_lost,0
pbm_b0_bank_a0,bench_cycles,11344
pbm_b0_bank_a0,bench_drop_walk_late,0
pbm_b0_bank_a0,bench_enqueue_rate,0.981
pbm_b0_bank_a0,bench_incast_access_count_read,52
pbm_b0_bank_a0,bench_incast_access_forward,100
pbm_b0_bank_a0,bench_incast_access_quiet_read,44
pbm_b0_bank_a0,bench_incast_access_scratch_read,83
pbm_b0_bank_a0,bench_incast_access_transmit_hold,7
pbm_b0_bank_a0,bench_incast_access_transmit_rate,1.258
pbm_b0_bank_a0,bench_incast_admission_rate,1
pbm_b0_bank_a0,bench_incast_transmit_rate,2
pbm_b0_bank_a0,bench_link_overtake_on_time,32
pbm_b0_bank_a0,bench_small_queue_admits,88
pbm_b0_bank_a0,bench_small_queue_misses,0
pbm_b0_bank_a0,bench_spread_enqueue_rate,1
pbm_b0_bank_a0,bench_spread_transmit_rate,2
pbm_b0_bank_a0,bench_transmit_rate,1.898
pbm_b0_bank_a0,cell_area_um2,3266.11
pbm_b0_bank_a0,core_area_um2,77499.1
pbm_b0_bank_a0,die_area_um2,79088.2
pbm_b0_bank_a0,excepted_endpoints,452
pbm_b0_bank_a0,exceptions,10
pbm_b0_bank_a0,hold_slack_ns,0.003516
pbm_b0_bank_a0,max_delays_ns,0.8888
pbm_b0_bank_a0,period_ns,0.8888
pbm_b0_bank_a0,power_mw,398.394
pbm_b0_bank_a0,setup_slack_ns,0.012297
pbm_b0_bank_a0,synth_cells,15830
pbm_b0_bank_a0,timed_endpoints,13953
pbm_b0_bank_a0,wire_length_um,370192
pbm_bank,bench_admission_burst_misses,0
pbm_bank,bench_admission_latency,6
pbm_bank,bench_chain_latency,6
pbm_bank,bench_core_reset_ring_lost,0
pbm_bank,bench_cycles,11089
pbm_bank,bench_drop_walk_late,0
pbm_bank,bench_enqueue_rate,0.98
pbm_bank,bench_incast_access_count_read,52
pbm_bank,bench_incast_access_forward,100
pbm_bank,bench_incast_access_quiet_read,44
pbm_bank,bench_incast_access_scratch_read,83
pbm_bank,bench_incast_access_transmit_hold,7
pbm_bank,bench_incast_access_transmit_rate,1.258
pbm_bank,bench_incast_admission_rate,1
pbm_bank,bench_incast_transmit_rate,2
pbm_bank,bench_link_overtake_on_time,32
pbm_bank,bench_spread_enqueue_rate,1
pbm_bank,bench_spread_transmit_rate,2
pbm_bank,bench_transmit_rate,1.776
pbm_bank,cell_area_um2,1411.26
pbm_bank,core_area_um2,7311.84
pbm_bank,die_area_um2,7686.37
pbm_bank,excepted_endpoints,0
pbm_bank,exceptions,2
pbm_bank,hold_slack_ns,0.003196
pbm_bank,period_ns,0.8888
pbm_bank,power_mw,73.9869
pbm_bank,setup_slack_ns,0.013964
pbm_bank,synth_cells,7894
pbm_bank,timed_endpoints,9098
pbm_bank,wire_length_um,85173.4
pbm_bank_b0,bench_admission_burst_misses,0
pbm_bank_b0,bench_admission_latency,6
pbm_bank_b0,bench_chain_latency,6
pbm_bank_b0,bench_core_reset_ring_lost,0
pbm_bank_b0,bench_cycles,11338
pbm_bank_b0,bench_drop_walk_late,0
pbm_bank_b0,bench_enqueue_rate,0.972
pbm_bank_b0,bench_incast_access_count_read,52
pbm_bank_b0,bench_incast_access_forward,100
pbm_bank_b0,bench_incast_access_quiet_read,44
pbm_bank_b0,bench_incast_access_scratch_read,83
pbm_bank_b0,bench_incast_access_transmit_hold,7
pbm_bank_b0,bench_incast_access_transmit_rate,1.258
pbm_bank_b0,bench_incast_admission_rate,1
pbm_bank_b0,bench_incast_transmit_rate,2
pbm_bank_b0,bench_late_drop_incast_misses,0
pbm_bank_b0,bench_link_overtake_on_time,32
pbm_bank_b0,bench_reclaim_share,0.407
pbm_bank_b0,bench_small_queue_admits,88
pbm_bank_b0,bench_small_queue_misses,0
pbm_bank_b0,bench_spread_enqueue_rate,1
pbm_bank_b0,bench_spread_transmit_rate,2
pbm_bank_b0,bench_transmit_rate,1.892
pbm_bank_b0,cell_area_um2,1411.26
pbm_bank_b0,core_area_um2,7311.84
pbm_bank_b0,die_area_um2,7686.37
pbm_bank_b0,excepted_endpoints,0
pbm_bank_b0,exceptions,2
pbm_bank_b0,hold_slack_ns,0.003195
pbm_bank_b0,period_ns,0.8888
pbm_bank_b0,power_mw,74.0003
pbm_bank_b0,setup_slack_ns,0.013959
pbm_bank_b0,synth_cells,7931
pbm_bank_b0,timed_endpoints,9100
pbm_bank_b0,wire_length_um,85221.9
pbm_tally,bench_admission_burst_misses,0
pbm_tally,bench_admission_latency,6
pbm_tally,bench_chain_latency,6
pbm_tally,bench_core_reset_ring_lost,0
pbm_tally,bench_cycles,11089
pbm_tally,bench_drop_walk_late,0
pbm_tally,bench_enqueue_rate,0.98
pbm_tally,bench_incast_access_count_read,52
pbm_tally,bench_incast_access_forward,100
pbm_tally,bench_incast_access_quiet_read,44
pbm_tally,bench_incast_access_scratch_read,83
pbm_tally,bench_incast_access_transmit_hold,7
pbm_tally,bench_incast_access_transmit_rate,1.258
pbm_tally,bench_incast_admission_rate,1
pbm_tally,bench_incast_transmit_rate,2
pbm_tally,bench_late_drop_incast_misses,0
pbm_tally,bench_link_overtake_on_time,32
pbm_tally,bench_spread_enqueue_rate,1
pbm_tally,bench_spread_transmit_rate,2
pbm_tally,bench_transmit_rate,1.776
pbm_tally,cell_area_um2,9816.44
pbm_tally,core_area_um2,19925.5
pbm_tally,die_area_um2,20603.1
pbm_tally,excepted_endpoints,0
pbm_tally,exceptions,2
pbm_tally,hold_slack_ns,0.003123
pbm_tally,period_ns,0.8888
pbm_tally,power_mw,90.5184
pbm_tally,setup_slack_ns,0.007326
pbm_tally,synth_cells,62022
pbm_tally,timed_endpoints,36728
pbm_tally,wire_length_um,498441
pbm_tally_b0,bench_admission_burst_misses,0
pbm_tally_b0,bench_admission_latency,6
pbm_tally_b0,bench_chain_latency,6
pbm_tally_b0,bench_core_reset_ring_lost,0
pbm_tally_b0,bench_cycles,11338
pbm_tally_b0,bench_drop_walk_late,0
pbm_tally_b0,bench_enqueue_rate,0.972
pbm_tally_b0,bench_incast_access_count_read,52
pbm_tally_b0,bench_incast_access_forward,100
pbm_tally_b0,bench_incast_access_quiet_read,44
pbm_tally_b0,bench_incast_access_scratch_read,83
pbm_tally_b0,bench_incast_access_transmit_hold,7
pbm_tally_b0,bench_incast_access_transmit_rate,1.258
pbm_tally_b0,bench_incast_admission_rate,1
pbm_tally_b0,bench_incast_transmit_rate,2
pbm_tally_b0,bench_late_drop_incast_misses,0
pbm_tally_b0,bench_link_overtake_on_time,32
pbm_tally_b0,bench_reclaim_share,0.407
pbm_tally_b0,bench_small_queue_admits,88
pbm_tally_b0,bench_small_queue_misses,0
pbm_tally_b0,bench_spread_enqueue_rate,1
pbm_tally_b0,bench_spread_transmit_rate,2
pbm_tally_b0,bench_transmit_rate,1.892
pbm_tally_b0,cell_area_um2,9816.44
pbm_tally_b0,core_area_um2,19925.5
pbm_tally_b0,die_area_um2,20603.1
pbm_tally_b0,excepted_endpoints,0
pbm_tally_b0,exceptions,2
pbm_tally_b0,hold_slack_ns,0.003163
pbm_tally_b0,period_ns,0.8888
pbm_tally_b0,power_mw,90.5751
pbm_tally_b0,setup_slack_ns,0.007891
pbm_tally_b0,synth_cells,62029
pbm_tally_b0,timed_endpoints,36728
pbm_tally_b0,wire_length_um,499307
