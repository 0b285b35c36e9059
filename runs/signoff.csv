name,figure,value
lane_partition,bench_compared_bits_per_cycle,2048
lane_partition,bench_cycles,19282
lane_partition,bench_generated_bits_per_cycle,2048
lane_partition,bench_workload_end_ns,12176
lane_partition,bench_workload_start_ns,1632
lane_partition,cell_area_um2,7697.03
lane_partition,core_area_um2,10052.5
lane_partition,die_area_um2,10342.1
lane_partition,excepted_endpoints,45712
lane_partition,exceptions,18
lane_partition,hold_slack_ns,0.006021
lane_partition,max_delays_ns,1.94
lane_partition,period_ns,0.666667
lane_partition,power_mw,41.597
lane_partition,setup_slack_ns,0.001966
lane_partition,synth_cells,43045
lane_partition,timed_endpoints,78349
lane_partition,wire_length_um,244244
