# Filler cells, then the final database, DEF and netlist, and their timing

source flow/common.tcl
source flow/backend.tcl
read_db $::env(ROUTED)
load_built_constraints
load_wires

set reports [stage_dir]

# Fill
# Plain filler cells only: the kit's decap cells break M1.b.
filler_placement [setting FILL_CELLS]
connect_supplies
check_placement -verbose

# Final views, written before extraction, which drops the router's patches
write_db [setting FINAL_ODB]
write_def [setting FINAL_DEF]
write_verilog -remove_cells [setting FILL_CELLS] [setting FINAL_NETLIST]

# Cell counts and area
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getType]
  if {[string match sg13g2_fill* [$master getName]]} {
    set kind FILL
  } elseif {[string match sg13g2_decap* [$master getName]]} {
    set kind DECAP
  } elseif {[string match sg13g2_antenna* [$master getName]]} {
    set kind ANTENNA
  }
  dict incr counts $kind
}
set handle [open $reports/cells.txt w]
dict for {kind count} $counts {
  puts $handle "$kind $count"
}
close $handle
report_design_area

set parasitics [extract_routed]
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -digits 3 \
  > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -digits 3 \
  > $reports/hold_paths_fast.rpt
set failing [sram_hold_report $reports/sram_hold.txt]
write_timing $reports/timing.txt [list sram_inputs_failing_hold $failing parasitics $parasitics]
