# Scan swap, global placement, repair and legal placement, then timing at the slow corner

source flow/common.tcl
read_db $::env(PDN)
barred_cells

# The swap makes the flops anew, so the constraints are read after it: a clock defined on a
# flop's pin would otherwise lose its source.
source flow/scan_swap.tcl
connect_supplies
load_constraints
load_wires

# Synthesis buffered the wide nets before any cell had a place; they are built again from the placement.
remove_buffers
source flow/pin_registers.tcl

global_placement -density [setting PLACE_DENSITY]
source flow/fanout_trees.tcl
connect_supplies
global_placement -timing_driven -density [setting PLACE_DENSITY]

estimate_parasitics -placement
repair_design

detailed_placement
foreach flop $placed_registers {
  $flop setPlacementStatus PLACED
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
set reports [stage_dir]
estimate_parasitics -placement
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 500 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/setup_paths.rpt
puts [exec $::env(PYTHON) flow/path_units.py $reports/setup_paths.rpt --out $reports/setup_by_unit.txt]
report_slacks $reports/timing.txt
report_design_area

save_stage placed
