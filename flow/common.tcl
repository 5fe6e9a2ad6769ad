# Libraries, corners and wire values shared by the layout stages

define_corners slow fast
foreach lib $::env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
  read_liberty -corner fast $lib
}

proc setting {name} {
  return $::env($name)
}

proc stage_dir {} {
  return $::env(STAGE_DIR)
}

# Wire values and routing layers, once a design is loaded
proc load_wires {} {
  source $::env(RC_SCRIPT)
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
}

# Constraints and the derates that every report is timed with
proc load_constraints {} {
  read_sdc $::env(SDC)
  set_timing_derate -early [expr {1.0 - $::env(DERATE)}]
  set_timing_derate -late [expr {1.0 + $::env(DERATE)}]
}

# Worst slacks of a stage, setup at the slow corner and hold at both
proc report_slacks {file} {
  set handle [open $file w]
  puts $handle "setup_wns [worst_slack -corner slow -max]"
  puts $handle "setup_tns [total_negative_slack -corner slow -max]"
  puts $handle "hold_wns_slow [worst_slack -corner slow -min]"
  puts $handle "hold_wns_fast [worst_slack -corner fast -min]"
  close $handle
}

# The cell that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc save_stage {name} {
  write_db [stage_dir]/$name.odb
  write_def [stage_dir]/$name.def
}

# Supply nets of cells, SRAMs and pads
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VDD -pin_pattern {^vdd$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  add_global_connection -net VSS -pin_pattern {^vss$}
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
  global_connect
}

proc is_std_cell {inst} {
  return [string match CORE* [[$inst getMaster] getType]]
}

# Cells that no step may choose: pads, clock gates (only where the RTL places them), fill and the like
proc barred_cells {} {
  set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*}
}

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no master $name"
}

# The nearest point on a row to x and y, in um, with room for a cell of up to 10 um and clear of
# every placement blockage (the keep-out keeps its rows). Returns x, y and the row's orientation.
proc row_spot {x y} {
  set block [ord::get_db_block]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [ord::dbu_to_microns [$box xMin]]
    set high [expr {[ord::dbu_to_microns [$box xMax]] - 10.0}]
    if {$high < $low} {
      continue
    }
    set spot_x [expr {min(max($x, $low), $high)}]
    set spot_y [ord::dbu_to_microns [$box yMin]]
    set blocked 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      set spot [ord::microns_to_dbu $spot_x]
      if {$spot + [ord::microns_to_dbu 10.0] > [$area xMin] && $spot < [$area xMax] \
        && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    set cost [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $spot_x $spot_y [$row getOrient]]
    }
  }
  return [lrange $best 1 3]
}
