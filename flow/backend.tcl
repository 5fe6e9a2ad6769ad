# Procedures shared by the stages after placement

# Constraints on a built tree
# Port budgets count from the tree, so ::clock_tree_built is set before the constraints are read.
proc load_built_constraints {} {
  set ::clock_tree_built 1
  load_constraints
  set_propagated_clock [all_clocks]
  scan_exceptions
}

# Scan paths across clocks, as the scan stage named them
proc scan_exceptions {} {
  read_sdc $::env(SCAN_EXCEPTIONS)
}

# Worst and total slack of setup and hold at both corners
proc write_timing {path {extra {}}} {
  set handle [open $path w]
  foreach corner {slow fast} {
    puts $handle "setup_wns_$corner [format %.3f [worst_slack -corner $corner -max]]"
    puts $handle "setup_tns_$corner [format %.3f [total_negative_slack -corner $corner -max]]"
    puts $handle "hold_wns_$corner [format %.3f [worst_slack -corner $corner -min]]"
    puts $handle "hold_tns_$corner [format %.3f [total_negative_slack -corner $corner -min]]"
  }
  foreach {name value} $extra {
    puts $handle "$name $value"
  }
  close $handle
}

# Hold slack on every timed SRAM input pin at both corners; returns the count that fails
proc sram_hold_report {path} {
  set block [ord::get_db_block]
  set sram_inputs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"
          && ![regexp {^[AB]_CLK$} [$mterm getName]]} {
        lappend sram_inputs "[$inst getName]/[$mterm getName]"
      }
    }
  }
  set slack_of {}
  foreach corner {slow fast} {
    with_output_to_variable ends {
      report_checks -path_delay min -corner $corner -to [get_pins $sram_inputs] -group_path_count 100000 \
        -endpoint_path_count 1 -format end -digits 3
    }
    foreach {match pin slack} [regexp -all -inline -line {^(\S+) .*?(-?[\d.]+) \((?:MET|VIOLATED)\)} $ends] {
      dict set slack_of $pin $corner $slack
    }
  }
  set summary [open $path w]
  puts $summary [format "%-64s %9s %9s" pin slow_ns fast_ns]
  set failing 0
  foreach pin [lsort [dict keys $slack_of]] {
    set values {}
    foreach corner {slow fast} {
      lappend values [expr {[dict exists $slack_of $pin $corner] ? [dict get $slack_of $pin $corner] : "-"}]
    }
    if {[lsearch -regexp $values {^-\d}] >= 0} {
      incr failing
    }
    puts $summary [format "%-64s %9s %9s" $pin {*}$values]
  }
  puts $summary "# [dict size $slack_of] timed SRAM inputs (tied BIST and delay pins are not timed), $failing failing"
  close $summary
  return $failing
}

# Parasitics of the detailed routes, by the platform's extraction rules
# The extractor refuses a layout where a port net has no routed wire, which is so for every pad,
# whose port pin only lies on the pad's own pin. Timing then falls back to the estimates of the
# global routes, or of the placement, and says which it used; sign-off extracts for itself.
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  if {![catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    return extracted
  }
  puts "extraction refused: $message"
  if {![catch {estimate_parasitics -global_routing}]} {
    return global_route_estimate
  }
  estimate_parasitics -placement
  return placement_estimate
}

# Room beside every cell
# Global routing overflowed at the mouths of the channels, where the crossbar's cells stand
# packed against the bank corners. A site of padding on each side spreads them enough.
proc pad_cells {} {
  set_placement_padding -global -left [setting PLACE_PADDING] -right [setting PLACE_PADDING]
}

# Hold repair
# The SRAM clock schedule meets the hold of every SRAM input through the clock and reports it at
# both corners, and sign-off judges it. The repair therefore keeps off the nets into SRAM inputs,
# where it would only add delay cells against its own margin.
proc hold_sram_inputs {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && ![$net isDoNotTouch]
          && ![string match *CLK [[$iterm getMTerm] getName]]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }
  return $held
}

proc free_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

proc repair_hold {} {
  set held [hold_sram_inputs]
  repair_timing -hold -hold_margin [setting HOLD_MARGIN] -max_buffer_percent [setting HOLD_BUFFER_PERCENT]
  free_nets $held
}
