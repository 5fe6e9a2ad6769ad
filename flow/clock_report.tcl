# Clock tree of core_clk in the func mode, as tables for flow/clock_report.py

source flow/common.tcl
source flow/backend.tcl
read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
load_wires

set block [ord::get_db_block]
set pad [$block findInst u_pad_core_clk]
set root [$block findInst core_clk_root]
if {$pad eq "NULL" || $root eq "NULL"} {
  error "clock report: no u_pad_core_clk or core_clk_root in $::env(CLOCK_REPORT_DB)"
}
set pad_net [[$pad findITerm p2c] getNet]

# Parasitics
# Sign-off's SPEF where the make target found it extracted from this layout, else the flow's own
# extraction on a routed database and the placement estimate on an unrouted one.
set spef $::env(CLOCK_REPORT_SPEF)
if {$spef ne ""} {
  read_spef -corner slow $spef/slow_1p08V_125C.spef
  read_spef -corner fast $spef/fast_1p32V_m40C.spef
  set parasitics "signoff_spef $spef"
} elseif {[$pad_net getWire] ne "NULL"} {
  set parasitics [extract_routed]
} else {
  estimate_parasitics -placement
  set parasitics placement_estimate
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Routed length where the net has wires, else the half-perimeter of its pins, in um
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [list [ord::dbu_to_microns [$wire getLength]] routed]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set half [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [ord::dbu_to_microns $half] half_perimeter]
}

# Arrival of the rising core_clk edge at a pin, late at slow and early at fast
# The falling edge carries the duty cycle's source latency, so it is left out. A pin behind an
# odd number of inverters sees the rising edge as a fall.
proc arrivals {pin_name} {
  set pin [get_pins $pin_name]
  set found {}
  foreach {scene side} {slow 1 fast 0} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    set value -
    set line {^\((core_clk|rw_clk_div) \^\) r (\S+):(\S+) f (\S+):(\S+)}
    if {[regexp -line $line $text -> clock rise_min rise_max fall_min fall_max]} {
      set pair [expr {$rise_max ne "---" ? [list $rise_min $rise_max] : [list $fall_min $fall_max]}]
      set value [lindex $pair $side]
    }
    lappend found $value
  }
  return $found
}

# Walk from the pad
# Each entry is a net with the part of the tree it belongs to, its nearest gate above, the
# buffers and inverters from the pad to it and from that gate to it.
set cells [open $::env(CLOCK_REPORT_DIR)/cells.tsv w]
set nets [open $::env(CLOCK_REPORT_DIR)/nets.tsv w]
puts $cells [join {instance cell pin kind part gate levels levels_below_gate net arrival_slow arrival_fast} \t]
puts $nets [join {net driver part levels loads tree_cells sinks diodes length_um length_kind} \t]
set reached {}
set root_levels -
set pending [list [list $pad_net above - 0 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net part gate levels gate_levels
  set loads 0
  set tree_cells 0
  set sinks 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    set cell_part $part
    set arrival {- -}
    if {$cell eq [setting ANTENNA_DIODE]} {
      incr diodes
      set kind diode
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $cell -> kind] && $pin eq "A"} {
      set kind [expr {$kind eq "buf" ? "buffer" : "inverter"}]
      if {[regexp {^(sram|forward)_clock_} $name -> branch]} {
        set cell_part [expr {$branch eq "sram" ? "sram_branch" : "rw_clk_branch"}]
      }
      if {$inst eq $root} {
        set root_levels [expr {$levels + 1}]
      }
      incr tree_cells
      lappend pending [list [output_net $inst] $cell_part $gate [expr {$levels + 1}] [expr {$gate_levels + 1}]]
    } elseif {[regexp {^sg13g2_s?lgcp_\d+$} $cell] && $pin eq "CLK"} {
      set kind gate
      set cell_part gate
      incr sinks
      dict set reached $name 1
      set arrival [arrivals $name/$pin]
      lappend pending [list [[$inst findITerm GCLK] getNet] below $name $levels 0]
    } elseif {[$master getType] eq "BLOCK" && [regexp {^[AB]_CLK$} $pin]} {
      set kind sram
      incr sinks
      set arrival [arrivals $name/$pin]
    } elseif {[$master isSequential] && $pin in {CLK GATE GATE_N}} {
      set kind register
      incr sinks
      dict set reached $name 1
      set arrival [arrivals $name/$pin]
    } elseif {[regexp {^sg13g2_mux2_\d+$} $cell]
        && [string match u_core.u_clock_reset.u_*_clock_mux.u_cell $name]} {
      # The func constraints cut the test input of each test clock mux, so core_clk ends here.
      set kind test_mux
      incr sinks
    } else {
      set kind unknown
    }
    if {$kind ne "diode"} {
      incr loads
    }
    puts $cells [join [list $name $cell $pin $kind $cell_part $gate $levels $gate_levels [$net getName] {*}$arrival] \t]
  }
  lassign [net_length $net] length length_kind
  puts $nets [join [list [$net getName] [[net_driver $net] getName] $part $levels $loads $tree_cells $sinks $diodes \
    [format %.1f $length] $length_kind] \t]
}
close $cells
close $nets

# Registers off the tree, with the clocks that the timer sees at their clock pins
set others [open $::env(CLOCK_REPORT_DIR)/other_registers.tsv w]
puts $others [join {instance cell pin clocks} \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK" || [dict exists $reached [$inst getName]]} {
    continue
  }
  set pin -
  foreach name {CLK GATE GATE_N} {
    if {[$inst findITerm $name] ne "NULL"} {
      set pin $name
      break
    }
  }
  set clocks {}
  if {$pin ne "-"} {
    set clocks [lmap clock [get_property [get_pins [$inst getName]/$pin] clocks] {get_name $clock}]
  }
  set clocks [expr {[llength $clocks] ? [join [lsort $clocks] ,] : "-"}]
  puts $others [join [list [$inst getName] [$master getName] $pin $clocks] \t]
}
close $others

set meta [open $::env(CLOCK_REPORT_DIR)/meta.tsv w]
foreach {key value} [list database $::env(CLOCK_REPORT_DB) mode [file tail [file dirname $::env(SDC)]] \
    parasitics $parasitics root [$root getName] root_levels $root_levels \
    cluster_size [setting CTS_CLUSTER_SIZE] levels_above_gates [setting CTS_LEVELS_ABOVE_GATES] \
    levels_below_gates [setting CTS_LEVELS_BELOW_GATES]] {
  puts $meta "$key\t$value"
}
close $meta
