name,figure,value
scaler,bench_cycles,9913
scaler,bench_latency_cycles,10
scaler,bench_pixels_per_cycle,4
scaler,cell_area_um2,1.97288e+06
scaler,core_area_um2,3.89188e+06
scaler,die_area_um2,3.98374e+06
scaler,hold_slack_ns,0.055856
scaler,period_ns,8
scaler,setup_slack_ns,0.30784
scaler,synth_cells,92833
scaler,throughput_mpixel_s,500
