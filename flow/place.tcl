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
source flow/reset_nets.tcl
source flow/pin_registers.tcl
source flow/crossbar_region.tcl

global_placement -density [setting PLACE_DENSITY]

# Crossbar registers
# The region fences out every cell that is not a member, the registers' own logic too, so it serves
# only this first placement. The registers are legalized and held where it put them, the region is
# lifted, and the timing-driven placement brings the logic to its registers.
detailed_placement
set crossbar_registers {}
foreach group [$block getGroups] {
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
    $inst setPlacementStatus FIRM
  }
  lappend crossbar_registers {*}$members
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
puts "crossbar region: [llength $crossbar_registers] registers held"

source flow/fanout_trees.tcl

# Bank SRAM outputs
# The platform's library of the bank SRAM limits each A_DOUT pin to 6.4e-14 pF (64 fF given in
# farads), which no net meets, so every repair buffered the 512 nets in vain. They are held until
# the antenna repair, since each drives only its pin register beside the pin.
set bank_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [setting BANK_MACRO]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend bank_outputs [$iterm getNet]
    }
  }
}
foreach net $bank_outputs {
  $net setDoNotTouch 1
}
puts "bank outputs: [llength $bank_outputs] nets held"

connect_supplies
global_placement -timing_driven -density [setting PLACE_DENSITY]

estimate_parasitics -placement
repair_design
source flow/pad_registers.tcl

# The wide-net trees and the scan enable are held only until here. The reset trees are built now,
# on the loads' places, and stay held until the antenna repair, as the bank outputs do.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach net $bank_outputs {
  $net setDoNotTouch 1
}
source flow/reset_trees.tcl

detailed_placement
foreach flop [concat $placed_registers $crossbar_registers] {
  $flop setPlacementStatus PLACED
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
