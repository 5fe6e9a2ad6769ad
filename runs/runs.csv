run,record,stage,lanes,std_cells,std_area_mm2,util_pct,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,note
synth_lanes4,01_synth_lanes.rst,synth,4,35563,0.619,,,,,,not run,
synth_lanes8,01_synth_lanes.rst,synth,8,45225,0.766,,,,,,not run,
place_first_views,02_early_signoff_views.rst,place,4,,,,0.227,0.00,,,not run,
place_no_pin_registers,03_place_pin_registers.rst,place,4,,,,-2.846,-22.60,,3797,not run,
place_pin_registers_chained,03_place_pin_registers.rst,place,4,,,,-2.903,-131.97,,,not run,
place_pin_registers_trees,03_place_pin_registers.rst,place,4,39790,0.748,49.7,0.218,0.00,,486,not run,
trial_cts,04_trial_route.rst,trial_cts,4,,,,0.540,0.00,-1.086,,not run,
trial_grt,04_trial_route.rst,trial_grt,4,,,,1.313,0.00,-0.961,486,not run,
scan_first,05_scan_chains.rst,scan,4,,,,-8.339,-113.52,-0.713,,not run,
cts_first,06_clock_tree.rst,cts,4,,,,0.781,0.00,0.100,,not run,
cts_sram_leaves,06_clock_tree.rst,cts,4,,,,0.686,0.00,0.101,,not run,
route_first_grt,07_route.rst,route,4,,,,,,,179,not run,
route_padded,07_route.rst,route,4,44627,0.809,51.2,0.857,0.00,0.073,0,0,
signoff_timing_first,08_signoff_timing.rst,final,4,,,,-7.154,,-0.928,,not run,
signoff_timing_fixed,08_signoff_timing.rst,final,4,44627,0.809,51.2,0.726,0.00,0.053,0,0,
route_retry_no_skew_bound,07_route.rst,final,4,44159,0.803,51.0,0.526,0.00,0.068,0,0,
gds_first_fill,09_gds.rst,gds,4,44627,0.809,51.2,,,,0,126,
signoff_full_first,11_signoff.rst,final,4,44159,0.805,51.1,0.913,0.00,0.068,0,see record,
route_frozen_rtl,11_signoff.rst,global route,4,,,,0.183,0.00,0.100,2,not run,
route_frozen_2030_halo4,12_frozen_route.rst,global route,4,,,,,,,2,not run,
route_frozen_halo8,12_frozen_route.rst,route,4,,,,0.897,0.00,0.089,0,0,
route_frozen_2030_halo8,12_frozen_route.rst,global route,4,,,,,,,1,not run,
route_pad_links,12_frozen_route.rst,route,4,,,,0.900,0.00,0.089,0,0,
signoff_full_frozen,13_signoff.rst,final,4,44496,0.802,51.0,0.925,0.00,0.068,0,see record,
drc_exit_metal_fill,14_signoff.rst,drc only,4,44496,0.802,51.0,,,,0,0,
signoff_full_filled,14_signoff.rst,final,4,44496,0.802,51.0,0.925,0.00,0.068,0,0,
route_2030_third,15_core_2030.rst,route,4,44203,0.801,51.9,0.676,0.00,0.067,0,0,
signoff_full_2030,15_core_2030.rst,final,4,44203,0.801,51.9,0.891,0.00,0.042,0,1,
route_2030_test_mode_buffer,15_core_2030.rst,global route,4,,,,,,,3,not run,
floorplan_four_fences_kept,16_floorplan_2030.rst,scan,4,,,,-24.393,-2080.776,,,not run,
floorplan_fences_as_guides,16_floorplan_2030.rst,place,4,,,,-1.537,-20.491,,,not run,
floorplan_four_fences_first_pass,16_floorplan_2030.rst,global route,4,,,,,,,9,not run,
floorplan_writer_with_audit,16_floorplan_2030.rst,global route,4,,,,,,,2287,not run,
floorplan_banks_on_edges,16_floorplan_2030.rst,route,4,,,,0.785,0.00,0.087,0,0,
floorplan_crossbar_region,16_floorplan_2030.rst,route,4,,,,0.585,0.00,0.040,0,0,
floorplan_pad_registers,16_floorplan_2030.rst,route,4,44509,0.805,52.0,0.902,0.00,0.084,0,0,
signoff_full_floorplan_2030,16_floorplan_2030.rst,final,4,44509,0.805,52.0,0.885,0.00,0.086,0,0,
release_1_0,17_release.rst,final,4,44509,0.805,52.0,0.885,0.00,0.086,0,0,
release_1_0_duty_constraints,18_eco_clocks.rst,final,4,44516,0.805,52.0,-1.164,,,0,0,
eco_mosi_hold_cells,18_eco_clocks.rst,final,4,44510,0.805,52.0,0.202,0.00,0.086,0,0,
drc_extra_rules_release_1_0,19_drc_extra_rules.rst,gds,4,44516,0.805,52.0,,,,,27838,
drc_extra_rules_eco,19_drc_extra_rules.rst,gds,4,44510,0.805,52.0,,,,,0,
release_1_0_1,20_release_1_0_1.rst,final,4,44510,0.805,52.0,0.202,0.00,0.086,0,0,
gating_synthesis,21_gating_synthesis.rst,synth,4,31724,0.604,,,,,,not run,
gating_tree_bank_stock,22_gating_layout.rst,cts,4,,0.811,,,,,,not run,
gating_tree_clk_nets,22_gating_layout.rst,cts,4,,0.845,,,,,,not run,
gating_tree_sram_leaf,22_gating_layout.rst,cts,4,,0.804,,,,,,not run,
gating_first_signoff,22_gating_layout.rst,final,4,,0.799,51.9,0.050,0.00,-0.059,0,0,
gating_core_2026,22_gating_layout.rst,final,4,,0.805,52.2,0.263,0.00,0.085,0,not run,
gating_fixed,22_gating_layout.rst,final,4,,0.795,51.8,0.260,0.00,0.048,0,0,
release_1_1_cost_slots,23_release_1_1.rst,final,4,41716,0.796,51.8,0.217,0.00,0.077,0,0,
release_1_1,23_release_1_1.rst,final,4,42454,0.803,52.0,0.170,0.00,0.088,0,0,
rw_gate_halo8,24_release_1_1_1.rst,global_route,4,,,,,,,1,not run,
rw_gate_routability,24_release_1_1_1.rst,global_route,4,,,,,,,1,not run,
rw_gate_metal2_015,24_release_1_1_1.rst,global_route,4,,,,,,,1,not run,
rw_gate_halo10,24_release_1_1_1.rst,global_route,4,,,,,,,1,not run,
release_1_1_1,24_release_1_1_1.rst,final,4,42057,0.800,51.9,0.170,0.00,0.075,0,0,
synth_1_2,25_synthesis_1_2.rst,synth,4,31506,0.602,,-0.473,-2.94,,,not run,
mutants_scan_en,26_mutants_1_2.rst,bench,4,,,,,,,,not run,
mutants_1_2,26_mutants_1_2.rst,bench,4,,,,,,,,not run,
release_1_2,27_release_1_2.rst,final,4,41501,0.794,51.8,0.150,0.00,0.059,0,0,
scan_capture_1_2,check_scan_capture.rst,checks,4,41501,0.794,,,,,,not run,
capture_mode,28_capture_mode.rst,final,4,41501,0.794,51.8,0.150,0.00,0.059,0,not run,
sram_clock_1_3,29_sram_clock.rst,final,4,39328,0.773,51.2,0.589,0.00,0.054,0,0,
reset_tree_1_3,30_reset_tree.rst,final,4,39328,0.773,51.2,0.589,0.00,0.054,0,0,
release_1_3,31_release_1_3.rst,final,4,39328,0.773,51.2,0.589,0.00,0.054,0,0,
clock_power_1_3,32_clock_power_1_3.rst,final,4,39328,0.773,51.2,0.670,0.00,0.054,0,0,release 1.3 by clock part: 549 buffers and 4.89 mW above the gates
tree_0_stock,33_clock_tree_trials.rst,cts,4,,,,-0.52,,,,not run,"release 1.3 arguments on its placement: 2428 buffers, skew 1.44 ns"
tree_1_slew,33_clock_tree_trials.rst,cts,4,,,,-0.52,,,,not run,leaf slew 0.2 ns for the stock 84 ps aim: 2114 buffers
tree_2_span,33_clock_tree_trials.rst,cts,4,,,,-0.59,,,,not run,"and 150 um leaf span for a buf_2 leaf: 1512 buffers, above the gates -14%"
tree_3_no_ndr,33_clock_tree_trials.rst,cts,4,,,,-0.59,,,,not run,and no non-default rule: no change
tree_4_no_insertion,33_clock_tree_trials.rst,cts,4,,,,0.24,,-1.64,,not run,"and no gate insertion delay: skew 2.31 ns, rejected"
tree_5_gates_moved,33_clock_tree_trials.rst,cts,4,,,,-0.61,,,,not run,2 with gates at their registers: above the gates -0.37 mW
tree_6_skew_0_3,33_clock_tree_trials.rst,cts,4,,,,-0.61,,-0.77,,not run,"5 with a 0.3 ns skew bound: trees behind the gates padded, rejected"
tree_7_gate_leaves,33_clock_tree_trials.rst,cts,4,,,,-0.57,,,,not run,2 with a buf_2 leaf for each gate group: 0.76 ns slew on wide groups
tree_8_skew_0_5,33_clock_tree_trials.rst,cts,4,,,,-0.52,,,,not run,7 with a 0.5 ns skew bound: skew 0.78 ns
tree_9_leaf_span,33_clock_tree_trials.rst,cts,4,,,,-0.52,,,,not run,8 with gate leaves only within 150 um: slew 0.21 ns
tree_10_layers,33_clock_tree_trials.rst,cts,4,,,,-0.66,,,,not run,9 with clock trunk nets on Metal4-Metal5
tree_11_buf_4_leaves,33_clock_tree_trials.rst,cts,4,,,,-0.63,,,,not run,"10 with buf_4 gate leaves: more power behind the gates, rejected"
tree_A_flow,33_clock_tree_trials.rst,route,4,,,,,,-0.061,,not run,"trial 9 in the flow: SRAM leads 0.60-0.63 ns on banks 4 and 6, 70 SRAM inputs short of hold"
tree_B_trunk_3,33_clock_tree_trials.rst,route,4,,,51,0.510,0.00,0.052,0,not run,A with a 3-stage trunk: every SRAM lead met; 21.61 mW at a trial sign-off
tree_C_layers_buf_8,33_clock_tree_trials.rst,route,4,,,51,0.367,0.00,0.081,0,not run,B with trunk layers and buf_8 branch drive: three banks under the hold aim
tree_D_trunk_4,33_clock_tree_trials.rst,route,4,,,51,0.584,0.00,0.089,0,not run,"C with a 4-stage trunk: SRAM hold aim met, 43 enables short before repair"
tree_E_gates_kept,33_clock_tree_trials.rst,route,4,,,51,0.493,0.00,0.030,0,not run,"D with gates where placement puts them: 7 short, 822 resized; 21.74 mW at a trial sign-off"
tree_F_far_gates_moved,33_clock_tree_trials.rst,cts,4,,,,0.576,0.00,0.073,,not run,"E with gates beyond a leaf span moved to their leaves: 35 short before repair, 1336 buffers inserted, rejected"
release_1_4,37_release_1_4.rst,final,4,38149,0.760,50.9,0.234,0.00,0.021,0,0,"clean clone of 46d7341: 21.47 mW, tree above the gates 3.49 mW"
mend_1_4_1_first,38_release_1_4_1.rst,final,4,,,,0.651,0.00,0.082,0,0,"new RTL and constraints: sign-off missed shift and capture hold by 0.227 ns on trk_data[0] into six FIFO entries, the route stage's sizing having undone the test-mode delay cells"
release_1_4_1,38_release_1_4_1.rst,final,4,38734,0.769,51.2,0.231,0.00,0.026,0,0,"test-mode hold cells held through routing, spi_cs_n input delay 25 ns: 21.86 mW, sign-off open on mutants 25/30"
