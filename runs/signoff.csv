name,figure,value
limpkin_fec,bench_bist_cycles,2592
limpkin_fec,bench_frame_cycles,8192
limpkin_fec,bench_peak_from_ns,15648.4
limpkin_fec,bench_peak_to_ns,38774.4
limpkin_fec,bench_retry_checks,52.6
limpkin_fec,cell_area_um2,8016.99
limpkin_fec,core_area_um2,31654.6
limpkin_fec,die_area_um2,33303.6
limpkin_fec,excepted_endpoints,6910
limpkin_fec,exceptions,15
limpkin_fec,hold_slack_ns,0.007056
limpkin_fec,max_delays_ns,0.941
limpkin_fec,period_ns,0.941
limpkin_fec,power_mw,75.9941
limpkin_fec,setup_slack_ns,0.039643
limpkin_fec,synth_cells,48820
limpkin_fec,timed_endpoints,81821
limpkin_fec,wire_length_um,493946
