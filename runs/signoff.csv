name,figure,value
grep_engine,bench_lane_bytes_per_cycle,6.329
grep_engine,bench_peak_end_ns,10126
grep_engine,bench_peak_start_ns,5587
grep_engine,cell_area_um2,16212.5
grep_engine,core_area_um2,49772.6
grep_engine,die_area_um2,51760.2
grep_engine,excepted_endpoints,50494
grep_engine,exceptions,15
grep_engine,hold_slack_ns,0.00682
grep_engine,max_delays_ns,11
grep_engine,period_ns,1
grep_engine,power_mw,50.5623
grep_engine,setup_slack_ns,0.035261
grep_engine,synth_cells,75093
grep_engine,timed_endpoints,133965
grep_engine,wire_length_um,899394
grep_engine_eco,bench_lane_bytes_per_cycle,6.329
grep_engine_eco,bench_peak_end_ns,10126
grep_engine_eco,bench_peak_start_ns,5587
grep_engine_eco,cell_area_um2,16237.7
grep_engine_eco,core_area_um2,49772.6
grep_engine_eco,die_area_um2,51760.2
grep_engine_eco,excepted_endpoints,50542
grep_engine_eco,exceptions,15
grep_engine_eco,hold_slack_ns,0.006129
grep_engine_eco,max_delays_ns,11
grep_engine_eco,period_ns,1
grep_engine_eco,power_mw,50.6096
grep_engine_eco,setup_slack_ns,0.035261
grep_engine_eco,synth_cells,76295
grep_engine_eco,timed_endpoints,134133
grep_engine_eco,wire_length_um,901322
