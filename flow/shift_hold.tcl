# Hold repair in the scan shift mode, on the built trees
# Shift runs every tree from core_clk, so the tester's inputs reach flops up to a tree's latency
# before their clock does. The functional repair never sees these paths.

source flow/common.tcl
source flow/backend.tcl
read_db [stage_dir]/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
load_wires
barred_cells
pad_cells

estimate_parasitics -placement
repair_timing -hold -hold_margin [setting HOLD_MARGIN] -max_buffer_percent [setting HOLD_BUFFER_PERCENT]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > [stage_dir]/shift_hold_paths.rpt
write_timing [stage_dir]/shift_timing.txt
save_stage cts
