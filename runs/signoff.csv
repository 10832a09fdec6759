name,figure,value
pid_slice,bench_cycles_per_gate,32
pid_slice,bench_lanes,2
pid_slice,bench_peak_end_ns,192960
pid_slice,bench_peak_start_ns,53608.7
pid_slice,cell_area_um2,369466
pid_slice,core_area_um2,1.32477e+06
pid_slice,die_area_um2,1.35762e+06
pid_slice,excepted_endpoints,1318
pid_slice,exceptions,6
pid_slice,gate_interval_lanes,64
pid_slice,hold_slack_ns,0.108284
pid_slice,max_delays_ns,48.51
pid_slice,period_ns,8.51
pid_slice,power_mw,25.361
pid_slice,setup_slack_ns,0.992987
pid_slice,synth_cells,18286
pid_slice,timed_endpoints,19568
pid_slice,wire_length_um,1.05746e+06
pid_top,bench_cycles_per_gate,32
pid_top,bench_lanes,2
pid_top,bench_peak_end_ns,279857
pid_top,bench_peak_start_ns,140506
pid_top,cell_area_um2,223712
pid_top,core_area_um2,6.77816e+06
pid_top,die_area_um2,6.89917e+06
pid_top,excepted_endpoints,1726
pid_top,exceptions,17
pid_top,gate_interval_lanes,64
pid_top,hold_slack_ns,0.081339
pid_top,max_delays_ns,118.51
pid_top,period_ns,8.51
pid_top,power_mw,108.384
pid_top,setup_slack_ns,0.988973
pid_top,synth_cells,5195
pid_top,timed_endpoints,13281
pid_top,wire_length_um,1.39979e+06
