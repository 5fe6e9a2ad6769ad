# Scan chains stitched by location after placement

source flow/common.tcl
source flow/backend.tcl
read_db $::env(PLACED)
barred_cells

set block [ord::get_db_block]
set reports [stage_dir]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Core side pin of a port's pad
proc pad_pin {port} {
  set outer [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$outer getITerms] {
    set pad [$iterm getInst]
    foreach pin {p2c c2p} {
      set inner [$pad findITerm $pin]
      if {$inner ne "NULL"} {
        return $inner
      }
    }
  }
  error "port $port has no pad"
}

# Row spot in the core nearest a pad, for the root buffer of a tree from that pad
proc spot_beside {pad} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [centre $pad] pad_x pad_y
  set x [expr {min(max($pad_x, [ord::dbu_to_microns [$core xMin]]), [ord::dbu_to_microns [$core xMax]])}]
  set y [expr {min(max($pad_y, [ord::dbu_to_microns [$core yMin]]), [ord::dbu_to_microns [$core yMax]])}]
  return [lrange [row_spot $x $y] 0 1]
}

# Pins of a pad's net behind the buffers and inverter pairs on it
# The cells passed are gathered in removed_cells. A pin behind an odd number of inverters stops
# the stage, because the tree that takes the net's place does not invert.
proc leaf_pins {net inverted} {
  global removed_cells
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master all kind]} {
      lappend removed_cells $inst
      set out [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[leaf_pins $out [expr {$kind eq "inv" ? !$inverted : $inverted}]]
      }
    } else {
      if {$inverted} {
        error "[$net getName]: [$inst getName] takes the inverted net"
      }
      lappend loads $iterm
    }
  }
  return $loads
}

# Strips a pad pin's net back to the pad and returns its leaf pins, disconnected
proc strip_net {pad_pin} {
  global removed_cells
  set removed_cells {}
  set root_name [[$pad_pin getNet] getName]
  set loads [leaf_pins [$pad_pin getNet] 0]
  foreach inst $removed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $iterm disconnect
        if {[$net getName] ne $root_name && [llength [$net getITerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  return $loads
}

# Clock tree of a flop
# The clock pin is traced back through buffers, inverters and clock gates to its tree's root:
# the core_clk pad or one of the test clock muxes. Gated clocks belong to their source's tree.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set edge rise
  while {1} {
    set driver [driver_of $net]
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match PAD* [[$cell getMaster] getType]]} {
      return [list core_clk $edge]
    }
    foreach {pattern clock} {*u_trk_clock_mux* trk_clk *u_spi_clock_mux* spi_sclk} {
      if {[string match $pattern [$cell getName]]} {
        return [list $clock $edge]
      }
    }
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      set net [[$cell findITerm A] getNet]
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "clock of [$inst getName] passes $master [$cell getName]"
    }
  }
}

# Flops, clocks and synchronizer pairs
set flop_file $reports/flops.txt
set handle [open $flop_file w]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![is_std_cell $inst] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lappend scan_flops $inst
  lassign [clock_of $inst] clock edge
  puts $handle "flop [$inst getName] [join [centre $inst]] $clock $edge"
  if {[string match *meta* [lindex [split [$inst getName] .] end]]} {
    set next {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        lappend next [[$iterm getInst] getName]
      }
    }
    if {[llength $next] != 1} {
      error "synchronizer [$inst getName] feeds [llength $next] flops"
    }
    puts $handle "pair [$inst getName] [lindex $next 0]"
  }
}
close $handle
puts "scan: [llength $scan_flops] scan flops"

# Clock gates, whose test enable joins the scan enable tree
set gate_file $reports/gates.txt
set handle [open $gate_file w]
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
    puts $handle "gate [$inst getName] [join [centre $inst]]"
  }
}
close $handle
puts "scan: [llength $clock_gates] clock gates"

# Chain ports: in on the track data pads, out through a test mode mux on the rewrite data pads
set chains [setting SCAN_CHAINS]
set port_file $reports/ports.txt
set handle [open $port_file w]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $handle "in $chain [join [centre [[pad_pin trk_data\[$chain\]] getInst]]]"
  puts $handle "out $chain [join [centre [[pad_pin rw_data\[$chain\]] getInst]]]"
}
close $handle

set enable_pin [pad_pin scan_en]
set enable_root [centre [$enable_pin getInst]]
puts [exec $::env(PYTHON) flow/scan_plan.py --flops $flop_file --gates $gate_file --ports $port_file \
  --chains $chains --fanout [setting SCAN_FANOUT] --enable-root {*}$enable_root --plan $reports/plan.txt \
  --list $reports/chains.csv --tree $reports/enable_tree.txt --seconds [setting SCAN_ORDER_SECONDS]]

# Stitching
set test_pin [pad_pin test_mode]
set core [$block getCoreArea]
set handle [open $reports/plan.txt]
set plan [split [read $handle] "\n"]
close $handle

proc chain_input {chain} {
  return [[pad_pin trk_data\[$chain\]] getNet]
}

set last_flop {}
set tail {}
foreach line $plan {
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields]} {
    continue
  }
  lassign $fields kind chain name
  if {![dict exists $tail $chain]} {
    dict set tail $chain [chain_input $chain]
  }
  set feed [dict get $tail $chain]
  if {$kind eq "flop"} {
    set inst [$block findInst $name]
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $feed
    set out [[$inst findITerm Q] getNet]
    if {$out eq "NULL"} {
      set out [odb::dbNet_create $block "${name}_scan"]
      [$inst findITerm Q] connect $out
    }
    dict set tail $chain $out
    dict set last_flop $chain $inst
  } else {
    # Lockup latch: transparent while the launching tree's clock is low, so the next tree's
    # flops take the bit half a period later whatever the skew between the trees.
    set source [dict get $last_flop $chain]
    lassign [centre $source] x y
    set latch [new_cell [setting SCAN_LOCKUP] $name $x $y]
    set tie [new_cell sg13g2_tiehi ${name}_tie $x $y]
    set tie_net [odb::dbNet_create $block ${name}_reset_b]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $feed
    [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    dict set tail $chain $out
  }
}

# Functional exceptions of the scan paths across clocks
# Written as an SDC of its own, which names the pins that this stitching chose.
set exceptions [open $reports/scan_exceptions.sdc w]
puts $exceptions "# Scan paths in functional use, generated by flow/scan_stitch.tcl"
puts $exceptions ""
puts $exceptions "# The scan enable is 0 in functional use, so no scan data pin takes anything, but the timer"
puts $exceptions "# checks them all the same. Each chain's first flop takes its track data pad, timed on trk_clk,"
puts $exceptions "# and each lockup latch hands a bit from one clock's tree to the next, so both read as crossings."
puts $exceptions "# The shift mode times every one of these paths on its single clock."
set clock_of_flop {}
set handle [open $flop_file]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "flop"} {
    dict set clock_of_flop [lindex $line 1] [lindex $line 4]
  }
}
close $handle
set first {}
set after_lockup {}
set previous_flop {}
foreach line $plan {
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields]} {
    continue
  }
  lassign $fields kind chain name
  if {$kind eq "flop" && ![dict exists $first $chain]} {
    dict set first $chain $name
    set path "-from \[get_ports {trk_data\[$chain\]}\] -to \[get_pins {$name/SCD}\]"
    puts $exceptions "# Chain $chain input, unused while the scan enable is 0, bounded as a crossing"
    puts $exceptions "set_max_delay -ignore_clock_latency [setting SCAN_CROSSING_BOUND] $path"
    puts $exceptions "set_false_path -hold $path"
    puts $exceptions "# No hold check on chain $chain input in functional use"
  }
  if {$kind eq "flop" && [dict exists $after_lockup $chain]} {
    set latch [dict get $after_lockup $chain]
    set path "-from \[get_cells {$latch}\] -to \[get_pins {$name/SCD}\]"
    puts $exceptions "# Chain $chain lockup latch, unused while the scan enable is 0, bounded as a crossing"
    puts $exceptions "set_max_delay -ignore_clock_latency [setting SCAN_CROSSING_BOUND] $path"
    puts $exceptions "set_false_path -hold $path"
    puts $exceptions "# No hold check on chain $chain lockup latch in functional use"
    dict unset after_lockup $chain
  }
  # A falling-edge flop hands its bit to another clock's tree without a lockup latch, since
  # shift gives it half a period. In functional use that link crosses clocks all the same.
  if {$kind eq "flop" && [dict exists $previous_flop $chain]} {
    set source [dict get $previous_flop $chain]
    set from_clock [dict get $clock_of_flop [regsub -all {\\} $source {}]]
    set to_clock [dict get $clock_of_flop [regsub -all {\\} $name {}]]
    if {$from_clock ne $to_clock} {
      set path "-from \[get_cells {$source}\] -to \[get_pins {$name/SCD}\]"
      puts $exceptions "# Chain $chain from $from_clock to $to_clock, unused while the scan enable is 0, bounded as a crossing"
      puts $exceptions "set_max_delay -ignore_clock_latency [setting SCAN_CROSSING_BOUND] $path"
      puts $exceptions "set_false_path -hold $path"
      puts $exceptions "# No hold check from $from_clock to $to_clock on chain $chain in functional use"
    }
  }
  if {$kind eq "flop"} {
    dict set previous_flop $chain $name
  } else {
    dict unset previous_flop $chain
  }
  if {$kind eq "lockup"} {
    dict set after_lockup $chain $name
  }
}
close $exceptions

# Test mode muxes in front of the rewrite data pads; their selects join the test mode tree below
set east_x [expr {[ord::dbu_to_microns [$core xMax]] - 20.0}]
set select_net [[pad_pin test_mode] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
  set pad_input [pad_pin rw_data\[$chain\]]
  set functional [$pad_input getNet]
  set y [lindex [centre [$pad_input getInst]] 1]
  set mux [new_cell sg13g2_mux2_2 scan_out_mux_$chain {*}[lrange [row_spot $east_x $y] 0 1]]
  set out [odb::dbNet_create $block scan_out_$chain]
  $pad_input disconnect
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect [dict get $tail $chain]
  [$mux findITerm S] connect $select_net
  [$mux findITerm X] connect $out
  $pad_input connect $out
}

# Scan enable tree
# Synthesis hangs the clock gates' SCE pins on the pad's net, and the flop swap adds the flops'.
# The buffers and inverter pairs that synthesis may have put on that net go, and every one of
# these pins then hangs on a leaf of the planned tree. Any other pin on the net stops the stage.
set enable_loads [strip_net $enable_pin]
set enable_removed [llength $removed_cells]
foreach iterm $enable_loads {
  set cell [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "SCE" || ([$cell findITerm SCD] eq "NULL" \
      && ![string match sg13g2_slgcp* [[$cell getMaster] getName]])} {
    error "scan enable: [$cell getName]/[[$iterm getMTerm] getName] is no scan flop or clock gate pin"
  }
}
if {[llength $enable_loads] != [llength $scan_flops] + [llength $clock_gates]} {
  error "scan enable: [llength $enable_loads] pins on the net, against [llength $scan_flops] flops and\
    [llength $clock_gates] clock gates"
}

set handle [open $reports/enable_tree.txt]
set tree [split [read $handle] "\n"]
close $handle
set buffer_cells [setting SCAN_ENABLE_BUFFERS]
set nets {}
foreach line $tree {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "buffer"} {
    lassign $fields kind name level x y
    set cell [lindex $buffer_cells [expr {min($level, [llength $buffer_cells] - 1)}]]
    set buffer [new_cell $cell $name $x $y]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm X] connect $net
    dict set nets $name $net
    foreach load [lrange $fields 5 end] {
      if {[dict exists $nets $load]} {
        [[$block findInst $load] findITerm A] connect $net
      } else {
        [[$block findInst $load] findITerm SCE] connect $net
      }
    }
  } elseif {[lindex $fields 0] eq "root"} {
    # The top buffers stand near the middle of the core, over 2 mm of wire from the pad, whose
    # core pin may drive only 0.51 pF. A root buffer halfway between splits that wire in two.
    set loads [lrange $fields 1 end]
    lassign [spot_beside [$enable_pin getInst]] pad_x pad_y
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [centre [$block findInst $load]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set middle [row_spot [expr {($pad_x + $sum_x / [llength $loads]) / 2}] \
      [expr {($pad_y + $sum_y / [llength $loads]) / 2}]]
    set enable_root [new_cell [lindex $buffer_cells end] scan_enable_buffer_root {*}[lrange $middle 0 1]]
    [$enable_root findITerm A] connect [$enable_pin getNet]
    set enable_core [odb::dbNet_create $block scan_enable_buffer_root_out]
    [$enable_root findITerm X] connect $enable_core
    foreach load $loads {
      [[$block findInst $load] findITerm A] connect $enable_core
    }
  }
}
puts "scan enable: [llength $enable_loads] loads, $enable_removed old buffers removed, root at [lrange $middle 0 1]"

# Test mode tree
# test_mode is held constant in both modes, and the pad alone once drove 0.3 pF to loads on three
# sides of the core. Its loads (clock and reset bypass muxes, the scan output muxes) are taken off
# the buffers and inverter pairs that synthesis and placement left, and get a tree from a strong
# buffer beside the pad.
set test_loads [strip_net $test_pin]
set test_removed [llength $removed_cells]

set sinks [open $reports/test_mode_sinks.txt w]
set index 0
foreach iterm $test_loads {
  lassign [centre [$iterm getInst]] x y
  puts $sinks "load_$index $x $y"
  dict set test_sinks load_$index $iterm
  incr index
}
close $sinks
set root_spot [spot_beside [$test_pin getInst]]
puts [exec $::env(PYTHON) flow/buffer_tree.py --sinks $reports/test_mode_sinks.txt --root {*}$root_spot \
  --fanout [setting SCAN_FANOUT] --prefix test_mode_buffer --tree $reports/test_mode_tree.txt]

set root_buffer [new_cell [lindex $buffer_cells end] test_mode_buffer_root {*}$root_spot]
[$root_buffer findITerm A] connect [$test_pin getNet]
set test_core [odb::dbNet_create $block test_mode_core]
[$root_buffer findITerm X] connect $test_core
set handle [open $reports/test_mode_tree.txt]
set tree [split [read $handle] "\n"]
close $handle
set test_nets {}
foreach line $tree {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "buffer"} {
    lassign $fields kind name level x y
    set buffer [new_cell [lindex $buffer_cells [expr {min($level, [llength $buffer_cells] - 1)}]] $name $x $y]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm X] connect $net
    dict set test_nets $name $net
    set loads [lrange $fields 5 end]
  } elseif {[lindex $fields 0] eq "root"} {
    set net $test_core
    set loads [lrange $fields 1 end]
  } else {
    continue
  }
  foreach load $loads {
    if {[dict exists $test_nets $load]} {
      [[$block findInst $load] findITerm A] connect $net
    } else {
      [dict get $test_sinks $load] connect $net
    }
  }
}
puts "test mode: [llength $test_loads] loads, $test_removed old buffers removed"

# Nets left with no pin by the stitching
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan: $removed empty nets removed"

connect_supplies
load_constraints
scan_exceptions
load_wires

# Re-legalize, then long scan wires get buffers
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Test trees held as built
# Both trees are constant in functional use, and the functional repair of the clock tree stage
# rebuilt them at will. On one layout it hung 21 enable pins on one net, and on another it added
# about 600 inverters. Their nets are held until the antenna repair after global routing.
set pad_nets [list [[$enable_pin getNet] getName] [[$test_pin getNet] getName]]
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $pad_nets || [regexp {^(scan_enable_buffer_\w+|test_mode_buffer_\w+|test_mode_core)$} $name]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "scan: $held test tree nets held"

write_timing $reports/timing.txt
report_design_area

save_stage scanned
