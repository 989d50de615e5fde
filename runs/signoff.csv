name,figure,value
lane_group,bench_bits_per_cycle,512
lane_group,bench_lock_cycles,270
lane_group,bench_slow_bits_per_cycle,512
lane_group,cell_area_um2,1739.99
lane_group,core_area_um2,2906.79
lane_group,die_area_um2,3025.87
lane_group,excepted_endpoints,7374
lane_group,exceptions,10
lane_group,hold_slack_ns,0.008707
lane_group,max_delays_ns,0.88
lane_group,period_ns,0.88888
lane_group,power_mw,0.915091
lane_group,setup_slack_ns,0.023469
lane_group,synth_cells,9647
lane_group,timed_endpoints,14991
lane_group,wire_length_um,49341.2
thrasher_ed,bench_bits_per_cycle,512
thrasher_ed,bench_lock_cycles,274
thrasher_ed,bench_slow_bits_per_cycle,512
thrasher_ed,cell_area_um2,5334.37
thrasher_ed,core_area_um2,42686.5
thrasher_ed,die_area_um2,43655.3
thrasher_ed,excepted_endpoints,142
thrasher_ed,exceptions,11
thrasher_ed,hold_slack_ns,0.000375
thrasher_ed,max_delays_ns,0.88
thrasher_ed,period_ns,0.88888
thrasher_ed,power_mw,155.979
thrasher_ed,setup_slack_ns,0
thrasher_ed,synth_cells,26161
thrasher_ed,throughput_gbps,576.006
thrasher_ed,throughput_slow_gbps,412.501
thrasher_ed,timed_endpoints,41569
thrasher_ed,wire_length_um,411574
