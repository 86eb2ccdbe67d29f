name,figure,value
limpkin_fec,bench_bist_cycles,2592
limpkin_fec,bench_frame_cycles,8192
limpkin_fec,bench_peak_from_ns,15648.4
limpkin_fec,bench_peak_to_ns,38774.4
limpkin_fec,bench_retry_checks,52.6
limpkin_fec,cell_area_um2,8344.7
limpkin_fec,core_area_um2,31654.6
limpkin_fec,die_area_um2,33303.6
limpkin_fec,excepted_endpoints,6910
limpkin_fec,exceptions,15
limpkin_fec,hold_slack_ns,0.014088
limpkin_fec,max_delays_ns,0.941
limpkin_fec,period_ns,0.941
limpkin_fec,power_mw,76.1623
limpkin_fec,setup_slack_ns,0.036021
limpkin_fec,synth_cells,50998
limpkin_fec,timed_endpoints,81901
limpkin_fec,wire_length_um,521286
