# Trial global route on the trial clock tree: overflow and the guides for the congestion map

source flow/common.tcl
read_db $::env(TRIAL_CTS)
load_constraints
set_propagated_clock [all_clocks]
load_wires

# Capacity kept back per layer: Metal2 carries the pin access of the dense rows
foreach {layer share} [setting GRT_ADJUST] {
  set_global_routing_layer_adjustment $layer $share
}

global_route -guide_file [stage_dir]/route.guide -congestion_report_file [stage_dir]/congestion.rpt \
  -allow_congestion -verbose

estimate_parasitics -global_routing
report_slacks [stage_dir]/timing.txt

save_stage trial_grt
