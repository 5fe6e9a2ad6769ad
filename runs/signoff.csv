name,figure,value
prehnite,audit_lane_cycles,15844
prehnite,bench_audit_cycles,3961
prehnite,bench_lanes,4
prehnite,bench_track_mbytes_per_s,100.5
prehnite,cell_area_um2,805218
prehnite,core_area_um2,4.12045e+06
prehnite,die_area_um2,7.92986e+06
prehnite,excepted_endpoints,15102
prehnite,exceptions,60
prehnite,hold_slack_ns,0.074127
prehnite,max_delays_ns,71
prehnite,period_ns,8.695
prehnite,power_mw,47.8174
prehnite,setup_slack_ns,0.166299
prehnite,synth_cells,35014
prehnite,timed_endpoints,43664
prehnite,wire_length_um,2.92142e+06
