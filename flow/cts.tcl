# Clock trees, timing repair and hold repair, with hold reports on every SRAM input

source flow/common.tcl
source flow/backend.tcl
read_db $::env(SCANNED)
load_constraints
scan_exceptions
load_wires
barred_cells

set block [ord::get_db_block]
set reports [stage_dir]

# Buffer strings
# Placement repair, on ideal clocks, strings dozens of buffers along some side paths (the datapath
# reset among them) and then fails on them. They go before the tree, and repair after it starts
# again from clean nets. An empty list would strip every buffer, so the list is checked first.
set strings {}
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    lappend strings [$inst getName]
  }
}
puts "cts: [llength $strings] buffers of placement repair strings to remove"
if {[llength $strings]} {
  remove_buffers {*}$strings
}
estimate_parasitics -placement
repair_design
pad_cells
detailed_placement

# Root of core_clk
# The pad is at the middle of the north side, but the banks and their pin registers are spread
# around the crossbar, so the tree starts from a buffer at the core centre.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pad_pin [[$block findInst u_pad_core_clk] findITerm p2c]
set pad_net [$pad_pin getNet]
set root [odb::dbInst_create $block [find_master [setting CTS_ROOT_BUFFER]] core_clk_root]
$root setLocation $centre_x $centre_y
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block core_clk_root_out]
foreach iterm [$pad_net getITerms] {
  if {$iterm ne $pad_pin} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root findITerm A] connect $pad_net
[$root findITerm X] connect $root_net
connect_supplies
detailed_placement

# Trees
clock_tree_synthesis -buf_list [setting CTS_BUFFERS] -root_buf [setting CTS_ROOT_BUFFER] \
  -sink_clustering_size [setting CTS_CLUSTER_SIZE] -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER]
set_propagated_clock [all_clocks]

# SRAM clocks on their pin registers' leaves
# The tree builder clocks the SRAMs apart from their pin registers, about 0.3 ns late, which
# costs hold cells on every input. Each SRAM clock pin moves onto the leaf net that clocks most of
# its pin registers and still has room under the fanout limit. Where a clock gate drives the
# registers, through the buffers that the tree puts behind it, the leaf is the net on the gate's
# clock pin, never a gated one.
proc leaf_of {net} {
  set leaf $net
  while {$leaf ne "NULL"} {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return [[$driver findITerm CLK] getNet]
    }
    if {![string match sg13g2_buf* $master]} {
      break
    }
    set leaf [[$driver findITerm A] getNet]
  }
  return $net
}

proc pin_register_leaves {sram} {
  set leaves {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [string match *CLK* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {$flop ne $sram && [$flop findITerm CLK] ne "NULL" && [[$flop findITerm CLK] getNet] ne "NULL"} {
        dict incr leaves [leaf_of [[$flop findITerm CLK] getNet]]
      }
    }
  }
  return $leaves
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}
set moved 0
foreach sram $srams {
  foreach clock_pin [$sram getITerms] {
    if {![regexp {^[AB]_CLK$} [[$clock_pin getMTerm] getName]] || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set old_net [$clock_pin getNet]
    set best "NULL"
    set best_count 0
    dict for {leaf count} [pin_register_leaves $sram] {
      set loads [expr {[llength [$leaf getITerms]] - 1}]
      if {$leaf ne $old_net && $loads < [setting CTS_CLUSTER_SIZE] && $count > $best_count} {
        set best $leaf
        set best_count $count
      }
    }
    if {$best eq "NULL"} {
      puts "cts: [$sram getName]/[[$clock_pin getMTerm] getName] keeps its own leaf"
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved

    # A tree buffer left with no load goes
    set net $old_net
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set buffer [[lindex [$net getITerms] 0] getInst]
      if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
        break
      }
      set next [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $next
    }
  }
}
puts "cts: $moved SRAM clock pins moved onto their pin registers' leaves"
detailed_placement

# Port budgets count from the built tree, so the constraints are read again now
load_built_constraints

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $reports/setup_paths_before.rpt

# Repair
repair_design
repair_timing -setup -setup_margin [setting CTS_SETUP_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_MARGIN] -max_buffer_percent [setting HOLD_BUFFER_PERCENT]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports at both corners
report_clock_skew > $reports/clock_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -digits 3 \
  -fields {slew cap fanout} > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -digits 3 \
  > $reports/hold_paths_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 50 -endpoint_path_count 1 -digits 3 \
  > $reports/hold_paths_slow.rpt

# Forwarded rewrite clock against its data, at the pins
report_checks -path_delay max -to [get_ports {rw_data[*] rw_valid rw_overflow}] -corner slow -digits 3 \
  -format full_clock_expanded > $reports/rewrite_port.rpt
report_checks -path_delay min -to [get_ports {rw_data[*] rw_valid rw_overflow}] -corner fast -digits 3 \
  -format full_clock_expanded >> $reports/rewrite_port.rpt

# Hold on every SRAM input pin
set failing [sram_hold_report $reports/sram_hold.txt]
write_timing $reports/timing.txt [list sram_inputs_failing_hold $failing]
report_design_area

save_stage cts
