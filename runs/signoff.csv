name,figure,value
d2d_bist,bench_compared_bits_per_cycle,2048
d2d_bist,bench_cycles,22160
d2d_bist,bench_generated_bits_per_cycle,2048
d2d_bist,bench_workload_end_ns,14099
d2d_bist,bench_workload_start_ns,1739
d2d_bist,cell_area_um2,7619.54
d2d_bist,core_area_um2,182270
d2d_bist,die_area_um2,184094
d2d_bist,excepted_endpoints,17534
d2d_bist,exceptions,26
d2d_bist,hold_slack_ns,0.009405
d2d_bist,max_delays_ns,8.10333
d2d_bist,period_ns,0.666667
d2d_bist,power_mw,695.567
d2d_bist,setup_slack_ns,0.005918
d2d_bist,synth_cells,33538
d2d_bist,timed_endpoints,96682
d2d_bist,wire_length_um,580792
lane_partition,bench_compared_bits_per_cycle,2048
lane_partition,bench_cycles,22160
lane_partition,bench_generated_bits_per_cycle,2048
lane_partition,bench_workload_end_ns,14099
lane_partition,bench_workload_start_ns,1739
lane_partition,cell_area_um2,8053.23
lane_partition,core_area_um2,10501.3
lane_partition,die_area_um2,10795.7
lane_partition,excepted_endpoints,46780
lane_partition,exceptions,20
lane_partition,hold_slack_ns,0.006165
lane_partition,max_delays_ns,5.27333
lane_partition,period_ns,0.666667
lane_partition,power_mw,46.0346
lane_partition,setup_slack_ns,0.01149
lane_partition,synth_cells,47089
lane_partition,timed_endpoints,78454
lane_partition,wire_length_um,247190
