# Reset nets that laypnr's repair warns of (RSZ-9971), one by one with the figure it gives

source flow/common.tcl
source flow/backend.tcl
read_db $::env(RESET_NOISE_DB)
load_built_constraints
load_wires
barred_cells
pad_cells

set block [ord::get_db_block]
set estimate [setting RESET_NOISE_ESTIMATE]

# Estimate
# The clock tree stage repairs on placement estimates, the route stage on global routes with the
# same layer adjustments as flow/route.tcl.
if {$estimate eq "global_route"} {
  foreach {layer share} [setting ROUTE_ADJUST] {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -allow_congestion -congestion_iterations [setting ROUTE_CONGESTION_ITERATIONS]
}

# Count, net and figure of RSZ-9971 from one repair_design, in a trial that is taken back
# The warning names only the count and the worst net, and is printed again only when its text
# changes. Every call below takes one more net off, so each text is new.
proc warned {removed} {
  begin_trial
  foreach {kind pins} $removed {
    if {$kind eq "case"} {
      set_case_analysis 1 $pins
    } else {
      set_disable_timing $pins
    }
  }
  if {$::estimate eq "global_route"} {
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
  with_output_to_variable log {
    repair_design
  }
  end_trial -undo
  if {[regexp {could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([\d.]+)} $log all count net figure]} {
    return [list $count $net $figure]
  }
  return {0 - -}
}

# The driver pins of a net (output 1) or its load pins (output 0)
proc net_pins {net output} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] == $output} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Taking a net off
# A net that drives set or reset pins itself is held at its inactive level, which takes no other
# net off. The timer's arcs at the loads of any other net are cut, which takes it off with the
# nets that reach those pins through it alone, and ends what it passes on to the nets behind it.
proc removal {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      set driver [net_pins $net 1]
      if {![llength $driver]} {
        set driver [get_ports [[lindex [$net getBTerms] 0] getName]]
      }
      return [list case $driver]
    }
  }
  return [list disable [net_pins $net 0]]
}

# Half perimeter of a net's pins, in um
proc span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return 0
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Nets in the order the warning names them
set removed {}
lassign [warned $removed] count net figure
set base $count
set rows {}
while {$count > 0} {
  set db_net [$block findNet $net]
  lassign [removal $db_net] kind pins
  lappend removed $kind $pins
  lassign [warned $removed] next next_net next_figure
  if {$next >= $count} {
    error "reset noise: taking $net off left $next nets warned of"
  }
  lappend rows [list $net $figure $kind [expr {$count - $next - 1}] $db_net]
  lassign [list $next $next_net $next_figure] count net figure
}

set handle [open $::env(RESET_NOISE_OUT) w]
puts $handle "# [file tail $::env(RESET_NOISE_DB)], $estimate estimate: $base nets warned of, taken off in the order named"
puts $handle "# carried: nets that went with it, whose figure came through it; span and length in um"
puts $handle [format "%-36s %6s %-7s %7s  %-44s %-22s %5s %6s %6s %-10s %4s" net figure removal carried driver cell loads span \
  length rule held]
foreach row $rows {
  lassign $row name figure kind carried db_net
  set driver [net_driver $db_net]
  set length -
  if {$estimate eq "global_route"} {
    with_output_to_variable wire {
      report_wire_length -net $name -global_route
    }
    regexp {wire length: ([\d.]+)} $wire all length
    set length [format %.0f $length]
  }
  set rule [$db_net getNonDefaultRule]
  puts $handle [format "%-36s %6s %-7s %7d  %-44s %-22s %5d %6.0f %6s %-10s %4s" $name $figure $kind $carried \
    [expr {$driver eq "NULL" ? "port" : [$driver getName]}] [expr {$driver eq "NULL" ? "-" : [[$driver getMaster] getName]}] \
    [llength [net_pins $db_net 0]] [span $db_net] $length [expr {$rule eq "NULL" ? "-" : [$rule getName]}] \
    [expr {[$db_net isDoNotTouch] ? "yes" : "no"}]]
}
close $handle
