name,figure,value
grep_engine,bench_lane_bytes_per_cycle,6.099
grep_engine,bench_peak_end_ns,10137
grep_engine,bench_peak_start_ns,5587
grep_engine,cell_area_um2,16109.9
grep_engine,core_area_um2,49772.6
grep_engine,die_area_um2,51760.2
grep_engine,excepted_endpoints,49966
grep_engine,exceptions,15
grep_engine,hold_slack_ns,0.007595
grep_engine,max_delays_ns,11
grep_engine,period_ns,1
grep_engine,power_mw,52.2179
grep_engine,setup_slack_ns,0.02239
grep_engine,synth_cells,74636
grep_engine,timed_endpoints,132293
grep_engine,wire_length_um,937731
