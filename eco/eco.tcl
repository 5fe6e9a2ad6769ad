# Release 1.0.1 ECO on the finished database of release 1.0

source flow/common.tcl
source flow/backend.tcl
read_db $::env(ECO_START)
load_built_constraints
read_sdc $::env(ECO_SDC)
load_wires

set reports [stage_dir]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
report_checks -path_delay max -corner slow -from [get_ports spi_mosi] -format full_clock_expanded \
  -digits 3 > $reports/mosi_before.rpt

# MOSI hold cells
# Hold repair put buffers and delay cells behind the MOSI pad, because the functional constraints
# of release 1.0 let MOSI change at the rising edge of SCLK. A mode 0 master changes it on the
# falling edge, half a period before the chip samples it, and these cells only eat into the setup
# of that half period. The walk follows the pad's net through cells of one input, which carry
# MOSI alone, and takes the ones that hold repair added. Hold cells past a gate with other inputs
# stay, since they may hold other paths.
proc mosi_hold_cells {pin_name} {
  set cells {}
  set nets [list [[[ord::get_db_block] findITerm $pin_name] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs [llength [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? 1 : [continue]}}]]
      set master [[$inst getMaster] getName]
      if {$inputs != 1 || ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        continue
      }
      if {[string match hold* [$inst getName]]} {
        lappend cells [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

set mosi_cells [mosi_hold_cells u_pad_spi_mosi/p2c]
puts "eco: MOSI hold cells [join $mosi_cells {, }]"
if {[llength $mosi_cells] == 0} {
  error "eco: no hold cells behind the MOSI pad"
}

global_route -start_incremental
remove_buffers {*}$mosi_cells
if {[llength [$block getInsts]] != $cells_before - [llength $mosi_cells]} {
  error "eco: removing the MOSI hold cells changed [expr {$cells_before - [llength [$block getInsts]]}] cells"
}

# Removing the cells drops the wires of the nets that they joined, and the router wires them again
foreach {layer share} [setting ROUTE_ADJUST] {
  set_global_routing_layer_adjustment $layer $share
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [setting MIN_LAYER] \
  -top_routing_layer [setting MAX_LAYER] -droute_end_iter [setting ROUTE_ITERATIONS] -verbose 1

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

# Fill the freed sites
filler_placement [setting FILL_CELLS]
connect_supplies
check_placement -verbose

write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
write_verilog -remove_cells [setting FILL_CELLS] $::env(ECO_NETLIST)

set parasitics [extract_routed]
report_checks -path_delay max -corner slow -from [get_ports spi_mosi] -format full_clock_expanded \
  -digits 3 > $reports/mosi_after.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -digits 3 \
  > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -digits 3 \
  > $reports/hold_paths_fast.rpt
write_timing $reports/timing.txt [list cells_removed [llength $mosi_cells] drc_violations $violations \
  antenna_nets $antennas parasitics $parasitics]
