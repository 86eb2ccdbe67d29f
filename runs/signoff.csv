name,figure,value
limpkin_fec,bench_bist_cycles,2591
limpkin_fec,bench_frame_cycles,8192
limpkin_fec,bench_peak_from_ns,15659.7
limpkin_fec,bench_peak_to_ns,38785.7
limpkin_fec,bench_retry_checks,52.8
limpkin_fec,bench_retry_checks_min,53
limpkin_fec,cell_area_um2,8528
limpkin_fec,core_area_um2,31654.6
limpkin_fec,die_area_um2,33303.6
limpkin_fec,excepted_endpoints,7934
limpkin_fec,exceptions,15
limpkin_fec,hold_slack_ns,0.012698
limpkin_fec,max_delays_ns,0.941
limpkin_fec,period_ns,0.941
limpkin_fec,power_mw,76.7179
limpkin_fec,setup_slack_ns,0.029453
limpkin_fec,synth_cells,52034
limpkin_fec,timed_endpoints,83715
limpkin_fec,wire_length_um,531590
