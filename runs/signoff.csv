name,figure,value
grep_engine,bench_lane_bytes_per_cycle,6.329
grep_engine,bench_peak_end_ns,10126
grep_engine,bench_peak_start_ns,5587
grep_engine,cell_area_um2,15908.8
grep_engine,core_area_um2,49772.6
grep_engine,die_area_um2,51760.2
grep_engine,excepted_endpoints,50630
grep_engine,exceptions,15
grep_engine,hold_slack_ns,0.007873
grep_engine,max_delays_ns,11
grep_engine,period_ns,1
grep_engine,power_mw,46.9041
grep_engine,setup_slack_ns,0.014848
grep_engine,synth_cells,75051
grep_engine,timed_endpoints,134313
grep_engine,wire_length_um,953254
