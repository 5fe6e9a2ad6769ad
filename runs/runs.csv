run,record,stage,lanes,std_cells,std_area_mm2,util_pct,wns_ns,tns_ns,hold_ns,overflow_tracks,drc
synth_lanes4,01_synth_lanes.rst,synth,4,35563,0.619,,,,,,not run
synth_lanes8,01_synth_lanes.rst,synth,8,45225,0.766,,,,,,not run
place_first_views,02_early_signoff_views.rst,place,4,,,,0.227,0.00,,,not run
place_no_pin_registers,03_place_pin_registers.rst,place,4,,,,-2.846,-22.60,,3797,not run
place_pin_registers_chained,03_place_pin_registers.rst,place,4,,,,-2.903,-131.97,,,not run
place_pin_registers_trees,03_place_pin_registers.rst,place,4,39790,0.748,49.7,0.218,0.00,,486,not run
trial_cts,04_trial_route.rst,trial_cts,4,,,,0.540,0.00,-1.086,,not run
trial_grt,04_trial_route.rst,trial_grt,4,,,,1.313,0.00,-0.961,486,not run
