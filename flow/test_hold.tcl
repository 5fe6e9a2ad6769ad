# Hold repair in a test mode, on the built trees
# Test mode runs every tree from core_clk, so the tester's inputs reach flops up to a tree's
# latency before their clock does, and the crossings of functional use become paths of one clock.
# The functional repair never sees these paths. Each test mode repairs in a session of its own.

source flow/common.tcl
source flow/backend.tcl
set mode [setting HOLD_MODE]
read_db [stage_dir]/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$mode/[setting DESIGN].sdc
set_propagated_clock [all_clocks]
load_wires
barred_cells
pad_cells

# Tester inputs
# A chain's first flop may stand behind a clock gate and its buffer, and the pad's input wire to
# it came out 0.27 ns slower for hold in the extracted layout than in the placement estimate. The
# repair therefore works against a tester hold budget that much earlier than the constraint's.
set_input_delay -clock core_clk -min [expr {[setting TESTER_INPUT_MIN] - [setting TESTER_INPUT_HOLD_MARGIN]}] \
  [get_ports {trk_data[*]}]

estimate_parasitics -placement
set cells_before [llength [get_cells *]]
set names_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set names_before [$inst getName] 1
}
repair_hold
detailed_placement
check_placement -verbose

# Held cells
# The route stage sizes every cell for area before detailed routing, on paths that met too, and
# so turned the delay cells on the tester inputs back into plain buffers, which the functional
# timing cannot see. The cells added here are held until antenna repair frees every cell.
set held_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
puts "test hold: $held_cells cells added in $mode mode held"

estimate_parasitics -placement
report_checks -path_delay min -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > [stage_dir]/${mode}_hold_paths.rpt
write_timing [stage_dir]/${mode}_timing.txt [list hold_cells_added [expr {[llength [get_cells *]] - $cells_before}]]
save_stage cts
