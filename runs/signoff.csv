name,figure,value
lane_group,bench_bits_per_cycle,512
lane_group,bench_lock_cycles,270
lane_group,bench_slow_bits_per_cycle,512
lane_group,cell_area_um2,1739.99
lane_group,core_area_um2,2906.79
lane_group,die_area_um2,3025.87
lane_group,excepted_endpoints,7374
lane_group,exceptions,10
lane_group,hold_slack_ns,0.00867
lane_group,max_delays_ns,0.88
lane_group,period_ns,0.88888
lane_group,power_mw,0.914589
lane_group,setup_slack_ns,0.023338
lane_group,synth_cells,9647
lane_group,timed_endpoints,14991
lane_group,wire_length_um,49304.5
thrasher_ed,bench_bits_per_cycle,512
thrasher_ed,bench_lock_cycles,270
thrasher_ed,bench_slow_bits_per_cycle,512
thrasher_ed,cell_area_um2,5107.97
thrasher_ed,core_area_um2,42686.5
thrasher_ed,die_area_um2,43655.3
thrasher_ed,excepted_endpoints,322
thrasher_ed,exceptions,12
thrasher_ed,hold_slack_ns,0.006043
thrasher_ed,max_delays_ns,0.88
thrasher_ed,multicycles,1
thrasher_ed,period_ns,0.88888
thrasher_ed,power_mw,156.572
thrasher_ed,setup_slack_ns,0.005196
thrasher_ed,synth_cells,26076
thrasher_ed,throughput_gbps,576.006
thrasher_ed,throughput_slow_gbps,412.501
thrasher_ed,timed_endpoints,41563
thrasher_ed,wire_length_um,430200
