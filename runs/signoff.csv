name,figure,value
limpkin_fec,bench_bist_cycles,2591
limpkin_fec,bench_frame_cycles,8192
limpkin_fec,bench_peak_from_ns,15659.7
limpkin_fec,bench_peak_to_ns,38785.7
limpkin_fec,bench_retry_checks,52.6
limpkin_fec,cell_area_um2,8344.7
limpkin_fec,core_area_um2,31654.6
limpkin_fec,die_area_um2,33303.6
limpkin_fec,excepted_endpoints,6916
limpkin_fec,exceptions,15
limpkin_fec,hold_slack_ns,0.014088
limpkin_fec,max_delays_ns,0.941
limpkin_fec,period_ns,0.941
limpkin_fec,power_mw,76.1625
limpkin_fec,setup_slack_ns,0.036021
limpkin_fec,synth_cells,50619
limpkin_fec,timed_endpoints,81904
limpkin_fec,wire_length_um,521651
