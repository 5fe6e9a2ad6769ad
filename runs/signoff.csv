name,figure,value
prehnite,audit_lane_cycles,15844
prehnite,bench_audit_cycles,3961
prehnite,bench_lanes,4
prehnite,bench_track_mbytes_per_s,100.5
prehnite,cell_area_um2,772557
prehnite,core_area_um2,4.12045e+06
prehnite,die_area_um2,7.92986e+06
prehnite,excepted_endpoints,716
prehnite,exceptions,64
prehnite,hold_slack_ns,0.053645
prehnite,max_delays_ns,51
prehnite,period_ns,8.695
prehnite,power_mw,23.0357
prehnite,setup_slack_ns,0.589173
prehnite,synth_cells,31464
prehnite,timed_endpoints,67431
prehnite,wire_length_um,2.99095e+06
prehnite-base,audit_lane_cycles,15844
prehnite-base,bench_audit_cycles,3961
prehnite-base,bench_lanes,4
prehnite-base,bench_track_mbytes_per_s,100.5
prehnite-base,cell_area_um2,805218
prehnite-base,core_area_um2,4.12045e+06
prehnite-base,die_area_um2,7.92986e+06
prehnite-base,excepted_endpoints,15046
prehnite-base,exceptions,58
prehnite-base,hold_slack_ns,0.074127
prehnite-base,max_delays_ns,66
prehnite-base,period_ns,8.695
prehnite-base,power_mw,47.8174
prehnite-base,setup_slack_ns,0.666299
prehnite-base,synth_cells,35014
prehnite-base,timed_endpoints,43664
prehnite-base,wire_length_um,2.92142e+06
prehnite-eco,audit_lane_cycles,15844
prehnite-eco,bench_audit_cycles,3961
prehnite-eco,bench_lanes,4
prehnite-eco,bench_track_mbytes_per_s,100.5
prehnite-eco,cell_area_um2,805131
prehnite-eco,core_area_um2,4.12045e+06
prehnite-eco,die_area_um2,7.92986e+06
prehnite-eco,excepted_endpoints,15102
prehnite-eco,exceptions,60
prehnite-eco,hold_slack_ns,0.074127
prehnite-eco,max_delays_ns,71
prehnite-eco,period_ns,8.695
prehnite-eco,power_mw,47.8172
prehnite-eco,setup_slack_ns,0.166299
prehnite-eco,synth_cells,35014
prehnite-eco,timed_endpoints,43664
prehnite-eco,wire_length_um,2.92133e+06
