name,figure,value
dipper_channel,bench_coef_write_cycles,14
dipper_channel,bench_high_fractions,65
dipper_channel,bench_stall_beats,18251
dipper_channel,bench_throughput_pct,100
dipper_channel,cell_area_um2,13399.8
dipper_channel,core_area_um2,38001.6
dipper_channel,die_area_um2,38848.4
dipper_channel,excepted_endpoints,0
dipper_channel,exceptions,2
dipper_channel,hold_slack_ns,0.006899
dipper_channel,period_ns,0.714
dipper_channel,power_mw,84.0142
dipper_channel,setup_slack_ns,0.01544
dipper_channel,synth_cells,65402
dipper_channel,timed_endpoints,77782
dipper_channel,wire_length_um,510442
dipper_siel,bench_drain_cycles,77
dipper_siel,bench_order_drain_cycles,73
dipper_siel,bench_order_throughput_pct,100
dipper_siel,bench_sparse_drain_cycles,75
dipper_siel,bench_sparse_throughput_pct,100
dipper_siel,bench_stall_beats,6691
dipper_siel,bench_throughput_pct,100
dipper_siel,cell_area_um2,7845.92
dipper_siel,core_area_um2,265119
dipper_siel,die_area_um2,267390
dipper_siel,excepted_endpoints,364
dipper_siel,exceptions,8
dipper_siel,hold_slack_ns,0.003719
dipper_siel,max_delays_ns,0.714
dipper_siel,period_ns,0.714
dipper_siel,power_mw,385.184
dipper_siel,setup_slack_ns,0.00704
dipper_siel,synth_cells,38953
dipper_siel,timed_endpoints,35532
dipper_siel,wire_length_um,516423
