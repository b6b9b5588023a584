name,figure,value
grep_engine,bench_lane_bytes_per_cycle,6.329
grep_engine,bench_peak_end_ns,10126
grep_engine,bench_peak_start_ns,5587
grep_engine,cell_area_um2,16055.8
grep_engine,core_area_um2,49772.6
grep_engine,die_area_um2,51760.2
grep_engine,excepted_endpoints,50822
grep_engine,exceptions,15
grep_engine,hold_slack_ns,0.006751
grep_engine,max_delays_ns,11
grep_engine,period_ns,1
grep_engine,power_mw,47.1991
grep_engine,setup_slack_ns,0.030742
grep_engine,synth_cells,75675
grep_engine,timed_endpoints,134950
grep_engine,wire_length_um,917803
grep_engine_metal,bench_lane_bytes_per_cycle,6.329
grep_engine_metal,bench_peak_end_ns,10126
grep_engine_metal,bench_peak_start_ns,5587
grep_engine_metal,cell_area_um2,15982.1
grep_engine_metal,core_area_um2,49772.6
grep_engine_metal,die_area_um2,51760.2
grep_engine_metal,excepted_endpoints,50650
grep_engine_metal,exceptions,15
grep_engine_metal,hold_slack_ns,0.000687
grep_engine_metal,max_delays_ns,11
grep_engine_metal,period_ns,1
grep_engine_metal,power_mw,45.4592
grep_engine_metal,setup_slack_ns,0.020853
grep_engine_metal,synth_cells,75267
grep_engine_metal,timed_endpoints,134383
grep_engine_metal,wire_length_um,906637
