name,figure,value
prehnite,audit_lane_cycles,15844
prehnite,bench_audit_cycles,3961
prehnite,bench_lanes,4
prehnite,bench_track_mbytes_per_s,100.5
prehnite,cell_area_um2,760333
prehnite,core_area_um2,4.12045e+06
prehnite,die_area_um2,7.92986e+06
prehnite,excepted_endpoints,716
prehnite,exceptions,64
prehnite,hold_slack_ns,0.021187
prehnite,max_delays_ns,51
prehnite,period_ns,8.695
prehnite,power_mw,21.4674
prehnite,setup_slack_ns,0.234399
prehnite,synth_cells,31464
prehnite,timed_endpoints,67431
prehnite,wire_length_um,2.93538e+06
