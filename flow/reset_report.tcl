# Reset trees of a layout: buffers, levels, strings of one-load buffers, and the arrival and slew
# at the register resets, at the slow corner

source flow/common.tcl
source flow/backend.tcl
read_db $::env(RESET_REPORT_DB)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
load_wires
if {$::env(RESET_REPORT_SPEF) ne ""} {
  read_spef -corner slow $::env(RESET_REPORT_SPEF)
  set parasitics signoff_spef
} else {
  set parasitics [extract_routed]
}

set block [ord::get_db_block]

proc buffer_output {inst} {
  if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] all kind]} {
    return "NULL"
  }
  return [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Walks a tree from its root net; each leaf pin goes into tree_leaves with its depth and the
# longest string of one-load buffers on its way
proc walk {net depth string longest} {
  global tree_leaves tree_buffers tree_single
  foreach iterm [loads_of $net] {
    set out [buffer_output [$iterm getInst]]
    if {$out eq "NULL"} {
      lappend tree_leaves [list $iterm $depth $longest]
      continue
    }
    incr tree_buffers
    set next 0
    if {[llength [loads_of $out]] == 1} {
      incr tree_single
      set next [expr {$string + 1}]
    }
    walk $out [expr {$depth + 1}] $next [expr {max($longest, $next)}]
  }
}

# Roots, as the placement finds them
set roots {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set net [$pin getNet]
  set driver [net_driver $net]
  while {$driver ne "NULL" && [buffer_output $driver] ne "NULL"} {
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
  }
  if {$driver ne "NULL" && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
    dict set roots [$net getName] $net
  }
}

set handle [open $::env(RESET_REPORT_OUT) w]
puts $handle "# mode [file tail [file dirname $::env(SDC)]], slow corner, parasitics $parasitics, times in ns"
puts $handle [format "%-44s %9s %6s %8s %7s %9s %7s %8s %8s %7s %7s" driver registers other buffers levels one_load \
  string earliest latest spread slew]
dict for {name net} $roots {
  set tree_leaves {}
  set tree_buffers 0
  set tree_single 0
  walk $net 0 0 0
  set registers 0
  set levels 0
  set longest 0
  set arrivals {}
  set slews {}
  foreach leaf $tree_leaves {
    lassign $leaf iterm depth string
    set levels [expr {max($levels, $depth)}]
    set longest [expr {max($longest, $string)}]
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "RESET_B" && [$inst findITerm CLK] ne "NULL"} {
      incr registers
      set pin [get_pins "[$inst getName]/RESET_B"]
      lappend arrivals [get_property $pin arrival_max]
      lappend slews [get_property $pin slew_max]
    }
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts $handle [format "%-44s %9d %6d %8d %7d %9d %7d %8.3f %8.3f %7.3f %7.3f" [[net_driver $net] getName] $registers \
    [expr {[llength $tree_leaves] - $registers}] $tree_buffers $levels $tree_single $longest $earliest $latest \
    [expr {$latest - $earliest}] [tcl::mathfunc::max {*}$slews]]
}
close $handle
