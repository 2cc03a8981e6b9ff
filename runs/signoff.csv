name,figure,value
dipper_channel,bench_coef_write_cycles,14
dipper_channel,bench_high_fractions,65
dipper_channel,bench_stall_beats,18251
dipper_channel,bench_throughput_pct,100
dipper_channel,cell_area_um2,13173.4
dipper_channel,core_area_um2,38001.6
dipper_channel,die_area_um2,38848.4
dipper_channel,excepted_endpoints,0
dipper_channel,exceptions,2
dipper_channel,hold_slack_ns,0.007053
dipper_channel,period_ns,0.714
dipper_channel,power_mw,82.5109
dipper_channel,setup_slack_ns,0.018688
dipper_channel,synth_cells,65402
dipper_channel,timed_endpoints,77782
dipper_channel,wire_length_um,514083
