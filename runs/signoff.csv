name,figure,value
scaler,bench_cycles,9937
scaler,bench_latency_cycles,10
scaler,bench_pixels_per_cycle,4
scaler,cell_area_um2,1.9239e+06
scaler,core_area_um2,4.26259e+06
scaler,die_area_um2,4.39123e+06
scaler,excepted_endpoints,19170
scaler,exceptions,14
scaler,hold_slack_ns,0.031874
scaler,max_delays_ns,7
scaler,period_ns,7
scaler,power_mw,99.1001
scaler,setup_slack_ns,0.107257
scaler,synth_cells,93179
scaler,throughput_mpixel_s,571.429
scaler,timed_endpoints,75496
scaler,wire_length_um,7.22571e+06
scaler_eco,bench_cycles,9913
scaler_eco,bench_latency_cycles,10
scaler_eco,bench_pixels_per_cycle,4
scaler_eco,cell_area_um2,1.90037e+06
scaler_eco,core_area_um2,4.26259e+06
scaler_eco,die_area_um2,4.39123e+06
scaler_eco,excepted_endpoints,19157
scaler_eco,exceptions,14
scaler_eco,hold_slack_ns,0.06137
scaler_eco,max_delays_ns,8
scaler_eco,period_ns,8
scaler_eco,power_mw,86.5274
scaler_eco,setup_slack_ns,0.823317
scaler_eco,synth_cells,92761
scaler_eco,throughput_mpixel_s,500
scaler_eco,timed_endpoints,76071
scaler_eco,wire_length_um,7.6562e+06
