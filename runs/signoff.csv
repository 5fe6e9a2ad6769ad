name,figure,value
prehnite,audit_lane_cycles,15844
prehnite,bench_audit_cycles,3961
prehnite,bench_lanes,4
prehnite,bench_track_mbytes_per_s,100.5
prehnite,cell_area_um2,768823
prehnite,core_area_um2,4.12045e+06
prehnite,die_area_um2,7.92986e+06
prehnite,excepted_endpoints,718
prehnite,exceptions,65
prehnite,hold_slack_ns,0.025616
prehnite,max_delays_ns,56
prehnite,period_ns,8.695
prehnite,power_mw,21.857
prehnite,setup_slack_ns,0.230826
prehnite,synth_cells,31872
prehnite,timed_endpoints,74868
prehnite,wire_length_um,2.99586e+06
