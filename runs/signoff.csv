name,figure,value
limpkin_fec,bench_bist_cycles,2592
limpkin_fec,bench_frame_cycles,8192
limpkin_fec,bench_peak_from_ns,15648.4
limpkin_fec,bench_peak_to_ns,38774.4
limpkin_fec,bench_retry_checks,52.6
limpkin_fec,cell_area_um2,8240.13
limpkin_fec,core_area_um2,31654.6
limpkin_fec,die_area_um2,33303.6
limpkin_fec,excepted_endpoints,6906
limpkin_fec,exceptions,15
limpkin_fec,hold_slack_ns,0.007771
limpkin_fec,max_delays_ns,0.941
limpkin_fec,period_ns,0.941
limpkin_fec,power_mw,76.9709
limpkin_fec,setup_slack_ns,0.031188
limpkin_fec,synth_cells,50603
limpkin_fec,timed_endpoints,81903
limpkin_fec,wire_length_um,524282
