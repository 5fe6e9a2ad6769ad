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

# Placement padding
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

# Trunk
# The SRAM branches tap the root and the trunk, and the farthest SRAM is a branch of about 1.3 mm.
# The register tree starts a few strong buffers below the root, late enough for every branch to
# reach its lead with the hold aim in hand (doc/plan.rst, Clock tree).
set trunk_net $root_net
for {set stage 1} {$stage <= [setting CTS_TRUNK_STAGES]} {incr stage} {
  set trunk [odb::dbInst_create $block [find_master [setting CTS_ROOT_BUFFER]] core_clk_trunk_$stage]
  $trunk setLocation $centre_x $centre_y
  $trunk setPlacementStatus PLACED
  set next_net [odb::dbNet_create $block core_clk_trunk_${stage}_out]
  $next_net setSigType CLOCK
  foreach iterm [$trunk_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $next_net
    }
  }
  [$trunk findITerm A] connect $trunk_net
  [$trunk findITerm X] connect $next_net
  set trunk_net $next_net
}
connect_supplies
detailed_placement

# Gate leaves
# A clock gate of one leaf's registers drives them through one leaf buffer at their centre, and the
# tree builder leaves both nets alone, so a gated register sits two cells below its gate. The gate
# stays where placement put it, next to the logic of its enable. Wider groups and larger gates get
# their trees from the builder.
set leaf_master [find_master [setting CTS_GATE_LEAF_BUFFER]]
set span [ord::microns_to_dbu [setting CTS_CLUSTER_DIAMETER]]
set leaf_nets {}
set wide 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $loads] || [llength $loads] > [setting CTS_CLUSTER_SIZE]} {
    continue
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  if {$x_high - $x_low + $y_high - $y_low > $span} {
    incr wide
    continue
  }
  lassign [row_spot [ord::dbu_to_microns [expr {($x_low + $x_high) / 2}]] \
    [ord::dbu_to_microns [expr {($y_low + $y_high) / 2}]]] spot_x spot_y orient
  set index [expr {[llength $leaf_nets] / 2}]
  set leaf [odb::dbInst_create $block $leaf_master gate_leaf_$index]
  $leaf setLocation [ord::microns_to_dbu $spot_x] [ord::microns_to_dbu $spot_y]
  $leaf setOrient $orient
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block gate_leaf_net_$index]
  $leaf_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  [$leaf findITerm A] connect $gated
  [$leaf findITerm X] connect $leaf_net
  lappend leaf_nets [$gated getName] [$leaf_net getName]
}
connect_supplies
detailed_placement
puts "cts: [expr {[llength $leaf_nets] / 2}] clock gates on a leaf buffer, $wide wider than the leaf span"

# Trees
# Leaves take the kit's fanout limit within the leaf span at the leaf slew, and the skew bound keeps
# the builder from spending skew on timing.
set_cts_config -skip_nets $leaf_nets
clock_tree_synthesis -buf_list [setting CTS_BUFFERS] -root_buf [setting CTS_ROOT_BUFFER] \
  -sink_clustering_size [setting CTS_CLUSTER_SIZE] -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER] \
  -max_slew [setting CTS_LEAF_SLEW] -max_skew [setting CTS_MAX_SKEW]
set_propagated_clock [all_clocks]

# SRAM clock schedule
# Each SRAM takes its inputs on an internal clock path that sets a hold of up to 1.0 ns at slow,
# so clocked together with its pin registers every input would need a string of delay cells.
# Each SRAM clock pin therefore gets a branch of its own from an ungated net of the tree that is
# the planned lead ahead of the earliest register that starts a path to the SRAM. The SRAM's hold
# also grows with the slew at its clock pin (2.5 ns behind a millimetre of wire), so the branch is
# buffered: a strong buffer beside the tap net's driver, which adds no wire to the tree above and
# drives the long wire, a repeater on very long ones, and one at the clock pin. Wire keeps more of its delay at the fast corner than a
# buffer does, so a far tap gains less lead there. The taps are tried nearest first, and the first
# whose branch meets the lead at slow and leaves the hold margin at both corners is kept.
estimate_parasitics -placement
set lead_of [setting SRAM_CLOCK_LEAD]
set branch_master [find_master [setting SRAM_CLOCK_BUFFER]]
set drive_master [find_master [setting SRAM_CLOCK_DRIVE_BUFFER]]

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Timed inputs of one SRAM port
proc port_inputs {sram port} {
  set pins {}
  foreach iterm [$sram getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] ne "NULL" && [$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
        && [string match ${port}_* [$mterm getName]] && ![string match *CLK [$mterm getName]]} {
      lappend pins [get_pins [$sram getName]/[$mterm getName]]
    }
  }
  return $pins
}

# Clock pins of the registers that start a path to the given pins
proc register_clocks {pins} {
  set clocks {}
  foreach pin [get_fanin -to $pins -startpoints_only] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [is_register $inst] && [get_property $pin name] eq "CLK"} {
      lappend clocks $pin
    }
  }
  return $clocks
}

proc worst_hold {pins corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count [llength $pins] \
      -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc place_near {inst x y} {
  lassign [row_spot [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] spot_x spot_y orient
  $inst setLocation [ord::microns_to_dbu $spot_x] [ord::microns_to_dbu $spot_y]
  $inst setOrient $orient
  $inst setPlacementStatus PLACED
}

# Buffers from the tap to the clock pin, one every repeat distance on the straight line between
proc build_branch {name tap clock_pin {last_master ""}} {
  set block [ord::get_db_block]
  lassign [centre [[$tap getInst] getBBox]] from_x from_y
  lassign [centre [$clock_pin getBBox]] to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {2 + int($length / [ord::microns_to_dbu [setting SRAM_CLOCK_REPEAT]])}]
  set net [$tap getNet]
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set master [expr {$index == 0 ? $::drive_master : $::branch_master}]
    if {$index == $count - 1 && $last_master ne ""} {
      set master $last_master
    }
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set share [expr {double($index) / ($count - 1)}]
    place_near $buffer [expr {round($from_x + $share * ($to_x - $from_x))}] [expr {round($from_y + $share * ($to_y - $from_y))}]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    $net setSigType CLOCK
    [output_of $buffer] connect $net
    lappend buffers $buffer
  }
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect $net
  return $buffers
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc remove_branch {buffers} {
  foreach buffer $buffers {
    set net [[output_of $buffer] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}

# Tree buffers left with no load go, from a net up
proc remove_orphans {net} {
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set orphan [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$orphan getMaster] getName]]} {
      break
    }
    set next [[$orphan findITerm A] getNet]
    set ::taps [lsearch -all -inline -not -exact $::taps [output_of $orphan]]
    odb::dbInst_destroy $orphan
    odb::dbNet_destroy $net
    set net $next
  }
}

# Tap candidates: outputs of the tree's buffers that reach the core_clk pad through buffers alone,
# so that no gate, inverter or test clock mux stands between
set pad_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set taps {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf* [[$inst getMaster] getName]] || [[[$inst findITerm X] getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  while {$net ne $pad_net && [set driver [net_driver $net]] ne "NULL" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq $pad_net} {
    lappend taps [$inst findITerm X]
  }
}
puts "cts: [llength $taps] ungated tree nets of core_clk to tap"

# Taps early enough for a lead and with room under the fanout limit, with their distance to a point
proc ranked_taps {reference lead x y} {
  set ranked {}
  foreach tap $::taps {
    if {[arrival $tap] > $reference - $lead || [llength [[$tap getNet] getITerms]] - 1 >= [setting CTS_CLUSTER_SIZE]} {
      continue
    }
    lassign [centre [[$tap getInst] getBBox]] tap_x tap_y
    lappend ranked [list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $tap]
  }
  return $ranked
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}
set schedule [open $reports/sram_clock.txt w]
puts $schedule [format "%-48s %-5s %5s %9s %7s %7s %7s %7s %6s %4s %5s  %s" sram pin lead registers sram lead hold hold wire buf tries tap]
puts $schedule [format "%-48s %-5s %5s %9s %7s %7s %7s %7s %6s %4s %5s" {} {} set ns ns ns slow fast um {} {}]
set branches 0
foreach sram $srams {
  set lead [dict get $lead_of [[$sram getMaster] getName]]
  foreach clock_pin [$sram getITerms] {
    if {![regexp {^([AB])_CLK$} [[$clock_pin getMTerm] getName] match port] || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set inputs [port_inputs $sram $port]
    set clocks [register_clocks $inputs]
    if {![llength $clocks]} {
      error "no register starts a path to [$sram getName]/${port}_*"
    }
    set reference [tcl::mathfunc::min {*}[lmap pin $clocks {get_property $pin arrival_max_rise}]]
    set old_net [$clock_pin getNet]
    lassign [centre [$clock_pin getBBox]] pin_x pin_y
    set ranked [ranked_taps $reference $lead $pin_x $pin_y]

    # Nearest first, until a branch meets the lead within the tolerance with the hold aim in hand at
    # both corners. Where none does, the branch nearest the lead among those with the hold aim
    # stands, and failing that the one with the most hold in hand.
    set tried {}
    set best {}
    incr branches
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {[setting SRAM_CLOCK_TRIES] - 1}]] {
      lassign $entry distance tap
      set buffers [build_branch sram_clock_$branches $tap $clock_pin]
      estimate_parasitics -placement
      set achieved [expr {$reference - [arrival $clock_pin]}]
      set hold_slow [worst_hold $inputs slow]
      set hold_fast [worst_hold $inputs fast]
      remove_branch $buffers
      set trial [list [expr {min($hold_slow, $hold_fast)}] $tap $distance $achieved $hold_slow $hold_fast]
      lappend tried $trial
      if {abs($achieved - $lead) <= [setting SRAM_CLOCK_LEAD_TOLERANCE] && [lindex $trial 0] >= [setting SRAM_CLOCK_HOLD_AIM]} {
        set best $trial
        break
      }
    }
    if {$best eq {}} {
      foreach trial $tried {
        set error [expr {abs([lindex $trial 3] - $lead)}]
        if {[lindex $trial 0] >= [setting SRAM_CLOCK_HOLD_AIM]
            && ($best eq {} || $error < abs([lindex $best 3] - $lead))} {
          set best $trial
        }
      }
    }
    if {$best eq {}} {
      foreach trial $tried {
        if {$best eq {} || [lindex $trial 0] > [lindex $best 0]} {
          set best $trial
        }
      }
    }
    if {$best eq {}} {
      error "no tree net can clock [$sram getName]/${port}_CLK ahead of its registers"
    }
    lassign $best score tap distance achieved hold_slow hold_fast
    set buffers [build_branch sram_clock_$branches $tap $clock_pin]

    remove_orphans $old_net
    puts $schedule [format "%-48s %-5s %5.2f %9.3f %7.3f %7.3f %7.3f %7.3f %6.0f %4d %5d  %s" [$sram getName] ${port}_CLK \
      $lead $reference [expr {$reference - $achieved}] $achieved $hold_slow $hold_fast [expr {$distance / 1000.0}] \
      [llength $buffers] [llength $tried] [[$tap getNet] getName]]
  }
}
close $schedule
connect_supplies
detailed_placement
puts "cts: $branches SRAM clock pins on branches of their own"

# Forwarded clock register
# The rw_clk register takes the falling edge of core_clk and drives the rw_clk pad. In test mode
# its output must reach the pad 10 ns before the next rising edge, which a place deep in the tree
# (3.3 ns at slow) and the pad's 4.5 ns at 10 pF leave no margin for. Its clock pin therefore
# takes a branch of its own too, with an inverter at its end, set the forwarded clock lead ahead of
# its place in the tree. The rewrite data are timed against the forwarded clock at the pins and
# have 3 ns of setup in hand at slow, from which the lead comes.
estimate_parasitics -placement
set forward [net_driver [[[$block findInst u_pad_rw_clk] findITerm c2p] getNet]]
if {$forward eq "NULL" || ![is_register $forward]} {
  error "no register drives the rw_clk pad"
}
set clock_pin [$forward findITerm CLK]
set old_net [$clock_pin getNet]
set lead [setting FORWARD_CLOCK_LEAD]
set reference [arrival $clock_pin]
lassign [centre [$clock_pin getBBox]] pin_x pin_y
set ranked [ranked_taps $reference $lead $pin_x $pin_y]
set inverter [find_master [setting FORWARD_CLOCK_INVERTER]]
set best {}
foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {[setting SRAM_CLOCK_TRIES] - 1}]] {
  lassign $entry distance tap
  set buffers [build_branch forward_clock $tap $clock_pin $inverter]
  estimate_parasitics -placement
  set achieved [expr {$reference - [arrival $clock_pin]}]
  remove_branch $buffers
  if {$best eq {} || abs($achieved - $lead) < abs([lindex $best 2] - $lead)} {
    set best [list $tap $distance $achieved]
  }
  if {abs($achieved - $lead) <= [setting SRAM_CLOCK_LEAD_TOLERANCE]} {
    break
  }
}
if {$best eq {}} {
  error "no tree net can clock [$forward getName] ahead of its place in the tree"
}
lassign $best tap distance achieved
set buffers [build_branch forward_clock $tap $clock_pin $inverter]
remove_orphans $old_net
set report [open $reports/forward_clock.txt w]
puts $report [format "%-40s %5s %9s %9s %6s  %s" register lead tree_ns branch_ns wire_um tap]
puts $report [format "%-40s %5.2f %9.3f %9.3f %6.0f  %s" [$forward getName] $lead $reference \
  [expr {$reference - $achieved}] [expr {$distance / 1000.0}] [[$tap getNet] getName]]
close $report
connect_supplies
detailed_placement

# Port budgets count from the built tree, so the constraints are read again now
load_built_constraints

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $reports/setup_paths_before.rpt

# Repair
repair_design
repair_timing -setup -setup_margin [setting CTS_SETUP_MARGIN]
repair_hold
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
