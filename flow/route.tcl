# Global route, repair on global routes, antenna repair and detailed route

source flow/common.tcl
source flow/backend.tcl
read_db $::env(CTS_DB)
load_built_constraints
load_wires
barred_cells
pad_cells

set reports [stage_dir]

# Total overflow of the final congestion report
proc overflow_of {log} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $log match total]} {
    error "no final congestion report in the global route's log"
  }
  return $total
}

# Global route
# Capacity kept back per layer: Metal2 carries the pin access of the dense rows, Metal3 the
# channel buses. Only Metal5 crosses the SRAMs, whose LEF blocks Metal1 to Metal3 and most of
# Metal4. The via stacks under the TopMetal1 straps leave only a few tracks where straps cross
# the channel mouths, so a route that overflows there is tried once more with less kept back.
foreach adjustments [list [setting ROUTE_ADJUST] [setting ROUTE_ADJUST_RETRY]] {
  foreach {layer share} $adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  with_output_to_variable route_log {
    global_route -guide_file $reports/route.guide -congestion_report_file $reports/congestion.rpt \
      -allow_congestion -verbose -congestion_iterations [setting ROUTE_CONGESTION_ITERATIONS]
  }
  puts $route_log
  set overflow [overflow_of $route_log]
  puts "route: adjustments $adjustments leave an overflow of $overflow tracks"
  if {$overflow == 0} {
    break
  }
}
estimate_parasitics -global_routing
write_timing $reports/global_route_timing.txt [list overflow $overflow]
if {$overflow > 0} {
  save_stage global_routed
  puts "route: global route overflows by $overflow tracks, see $reports/congestion.rpt"
  exit 1
}

# Repair on global routes
# Setup reads worse here than after the tree and better once extracted, so only what misses
# the margin is repaired, and the routes follow the changes incrementally.
global_route -start_incremental
repair_design
set held [hold_sram_inputs]
repair_timing -setup -setup_margin [setting ROUTE_SETUP_MARGIN]
free_nets $held
repair_hold
detailed_placement
with_output_to_variable route_log {
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
}
puts $route_log
if {![catch {overflow_of $route_log} after_repair]} {
  set overflow $after_repair
}
if {$overflow > 0} {
  save_stage global_routed
  puts "route: repair on global routes left an overflow of $overflow tracks"
  exit 1
}

# Antennas
# Every net is freed first, since the test trees held from the scan stage on and the reset trees
# held from placement on may need diodes too. The reset trees' buffers are freed with them.
foreach net [[ord::get_db_block] getNets] {
  $net setDoNotTouch 0
}
foreach inst [[ord::get_db_block] getInsts] {
  $inst setDoNotTouch 0
}
repair_antennas [setting ANTENNA_DIODE] -ratio_margin [setting ANTENNA_MARGIN]
check_placement -verbose
with_output_to_variable antenna_log {
  check_antennas
}
puts $antenna_log

estimate_parasitics -global_routing
set setup [worst_slack -corner slow -max]
set hold [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
write_timing $reports/global_route_timing.txt [list overflow $overflow]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $reports/global_route_setup.rpt

# Detailed routing only on a route without overflow and with timing nearly met
if {$setup < [setting ROUTE_SETUP_FLOOR] || $hold < [setting ROUTE_HOLD_FLOOR]} {
  save_stage global_routed
  puts "route: timing too far from met for detailed routing (setup $setup, hold $hold ns)"
  exit 1
}

source flow/decap_fill.tcl

detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [setting MIN_LAYER] \
  -top_routing_layer [setting MAX_LAYER] -droute_end_iter [setting ROUTE_ITERATIONS] -verbose 1

# Results
set violations 0
if {[file exists $reports/drc.rpt]} {
  set handle [open $reports/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
with_output_to_variable antenna_log {
  check_antennas
}
puts $antenna_log
set antennas 0
regexp {Found (\d+) net violations} $antenna_log match antennas

# The database is written before extraction, which drops the router's patches
save_stage routed
set parasitics [extract_routed]
write_timing $reports/timing.txt [list drc_violations $violations antenna_nets $antennas overflow $overflow \
  parasitics $parasitics]
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -digits 3 \
  > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -digits 3 \
  > $reports/hold_paths_fast.rpt
sram_hold_report $reports/sram_hold.txt
