# Reset trees on the placed loads that flow/reset_nets.tcl took off

set block [ord::get_db_block]
set reports [stage_dir]
set fanout [setting RESET_FANOUT]

set reset_roots [dict keys $reset_pins]
dict for {name pins} $reset_pins {
  set net [$block findNet $name]
  foreach pin $pins {
    [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] connect $net
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc falling_edge {inst} {
  set falling 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set falling [expr {!$falling}]
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $falling
}

proc register_reset {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "RESET_B" && [[$iterm getInst] findITerm CLK] ne "NULL"}]
}

# Loads with half a cycle or less
# A falling-edge register (a unit's reset flag, the rw_clk register) must see the release before
# the falling edge that follows it. Pins that are no register reset lead to the next reset stage
# or into logic. Both kinds hang on a short branch at the root, the other registers on the tree.
proc early_load {iterm} {
  if {![register_reset $iterm]} {
    return 1
  }
  return [falling_edge [$iterm getInst]]
}

# Core reset
# The bypass mux of the widest tree and the cells behind it, back to the first registers and the
# pad, are the core reset synchronizer with its bypass mux and the datapath release register
# with its gate. They stand together at the centre of the falling-edge registers of the trees
# that they drive, and any buffers that the repair put between them go.
proc fan_in {inst} {
  global core_cells
  if {[lsearch -exact $core_cells $inst] >= 0 || [string match PAD* [[$inst getMaster] getType]]} {
    return
  }
  lappend core_cells $inst
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    if {![$master isSequential]} {
      if {$pin ne "S"} {
        fan_in $driver
      }
    } elseif {$pin eq "D" && [[$driver getMaster] isSequential]} {
      # The synchronizer's first stage
      fan_in $driver
    }
  }
}

set widest "NULL"
foreach name $reset_roots {
  set net [$block findNet $name]
  if {$widest eq "NULL" || [llength [$net getITerms]] > [llength [$widest getITerms]]} {
    set widest $net
  }
}
set core_cells {}
fan_in [net_driver $widest]
set strays {}
set kept {}
foreach inst $core_cells {
  if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
    lappend strays [$inst getName]
  } else {
    lappend kept $inst
  }
}
set core_cells $kept
if {[llength $strays]} {
  remove_buffers {*}$strays
}

set xs {}
set ys {}
foreach name $reset_roots {
  set net [$block findNet $name]
  if {[lsearch -exact $core_cells [net_driver $net]] < 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [register_reset $iterm] && [falling_edge [$iterm getInst]]} {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
}
set core_spot [row_spot [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
foreach inst $core_cells {
  $inst setLocation [ord::microns_to_dbu [lindex $core_spot 0]] [ord::microns_to_dbu [lindex $core_spot 1]]
  $inst setOrient [lindex $core_spot 2]
}
puts "reset trees: [llength $core_cells] cells of the core reset moved to [lrange $core_spot 0 1], [llength $strays]\
  buffers between them removed"

# Trees
# Each root drives one strong buffer beside its driver, or inside the core beside a pad, and the
# cells of the core reset, which stand beside it. That buffer drives the early loads, in groups of
# at most RESET_EARLY_FANOUT behind a buffer each, or directly where there is just one, and the
# tops of the tree over the other registers.
proc new_buffer {master name spot} {
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
  $inst setLocation [ord::microns_to_dbu [lindex $spot 0]] [ord::microns_to_dbu [lindex $spot 1]]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  [$inst findITerm X] connect $net
  return $inst
}

# Wide nets
# A held reset net that spreads over more than RESET_WIDE_GROUP runs beside a hundred switching
# wires or more, and repair may not buffer it. Such a net is routed wider and farther from its
# neighbours, which lowers both its coupling and the resistance behind its far loads.
create_ndr -name reset_wide -width [list [setting RESET_WIDE_LAYERS] *[setting RESET_WIDE_WIDTH]] \
  -spacing [list [setting RESET_WIDE_LAYERS] *[setting RESET_WIDE_SPACING]]

proc space_wide {net span} {
  if {$span > [setting RESET_WIDE_GROUP]} {
    assign_ndr -ndr reset_wide -net [$net getName]
  }
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The load of a group nearest to the group's centre, where its buffer stands
proc group_spot {loads places} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex [dict get $places $load] 0]
    lappend ys [lindex [dict get $places $load] 1]
  }
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set best {}
  foreach load $loads {
    set gap [distance $middle [dict get $places $load]]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap [dict get $places $load]]
    }
  }
  return [lindex $best 1]
}

# Far loads
# The Hilbert order now and then puts a load into a group that stands a millimetre away, and the
# net then runs that far. Level by level from the leaves, a load more than half of
# RESET_WIDE_GROUP from its group's buffer moves to a group at least RESET_WIDE_GROUP nearer that
# has room, or trades places with a load of that group where the two wires get shorter by more
# than the half. No group drops below two loads. Returns the number of moves.
proc regroup {file places fanout} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set levels {}
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "buffer"} {
      dict set levels [lindex $fields 2] [lindex $fields 1] [lrange $fields 5 end]
    }
  }
  set limit [expr {[setting RESET_WIDE_GROUP] / 2.0}]
  set moves 0
  set spots {}
  foreach level [lsort -integer [dict keys $levels]] {
    set groups [dict get $levels $level]
    dict for {name loads} $groups {
      dict set spots $name [group_spot $loads $places]
    }
    foreach pass {1 2} {
      dict for {name loads} $groups {
        foreach load [dict get $groups $name] {
          set place [dict get $places $load]
          set gap [distance $place [dict get $spots $name]]
          if {$gap <= $limit} {
            continue
          }
          set best {}
          dict for {other members} $groups {
            set near [distance $place [dict get $spots $other]]
            if {$other eq $name || $near > $gap - [setting RESET_WIDE_GROUP]} {
              continue
            }
            set swap {}
            if {[llength $members] < $fanout && [llength [dict get $groups $name]] > 2} {
              set gain [expr {$gap - $near}]
            } else {
              set gain 0
              foreach member $members {
                set trade [expr {$gap - $near + [distance [dict get $places $member] [dict get $spots $other]] \
                  - [distance [dict get $places $member] [dict get $spots $name]]}]
                if {$trade > $limit && $trade > $gain} {
                  set gain $trade
                  set swap $member
                }
              }
            }
            if {$gain > 0 && ($best eq {} || $gain > [lindex $best 0])} {
              set best [list $gain $other $swap]
            }
          }
          if {$best eq {}} {
            continue
          }
          lassign $best gain other swap
          dict set groups $name [lsearch -all -inline -not -exact [dict get $groups $name] $load]
          dict lappend groups $other $load
          if {$swap ne {}} {
            dict set groups $other [lsearch -all -inline -not -exact [dict get $groups $other] $swap]
            dict lappend groups $name $swap
          }
          incr moves
        }
      }
      dict for {name loads} $groups {
        dict set spots $name [group_spot $loads $places]
      }
    }
    dict set levels $level $groups
    dict for {name loads} $groups {
      dict set places $name [dict get $spots $name]
    }
  }

  set handle [open $file w]
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "buffer"} {
      lassign $fields kind name level
      lassign [dict get $spots $name] x y
      set line "buffer $name $level [format %.3f $x] [format %.3f $y] [join [dict get $levels $level $name]]"
    }
    puts $handle $line
  }
  close $handle
  return $moves
}

# Hangs the buffers and loads of a tree file below the root buffer; returns the buffer count
# A buffer takes the cell of its level, and one size more for each RESET_WIDE_GROUP by which its
# loads spread (half the perimeter of their box), as some groups in the Hilbert order do.
proc hang_tree {file root loads_by_name cells} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set made {}
  set spots {}
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "buffer"} {
      lassign $fields kind name level x y
      set loads [lrange $fields 5 end]
      set xs [list $x]
      set ys [list $y]
      foreach load $loads {
        if {[dict exists $spots $load]} {
          lassign [dict get $spots $load] load_x load_y
        } else {
          lassign [centre [[dict get $loads_by_name $load] getInst]] load_x load_y
        }
        lappend xs $load_x
        lappend ys $load_y
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]}]
      set size [expr {min($level + int($span / [setting RESET_WIDE_GROUP]), [llength $cells] - 1)}]
      set buffer [new_buffer [lindex $cells $size] $name [list $x $y]]
      set net [[$buffer findITerm X] getNet]
      space_wide $net $span
      dict set made $name $buffer
      dict set spots $name [list $x $y]
    } elseif {[lindex $fields 0] eq "root"} {
      set net [[$root findITerm X] getNet]
      set loads [lrange $fields 1 end]
    } else {
      continue
    }
    foreach load $loads {
      if {[dict exists $made $load]} {
        [[dict get $made $load] findITerm A] connect $net
      } else {
        [dict get $loads_by_name $load] connect $net
      }
    }
  }
  return [dict size $made]
}

set core [$block getCoreArea]
set tree_count 0
set buffer_count 0
foreach name $reset_roots {
  set net [$block findNet $name]
  set driver [net_driver $net]
  set inside [expr {[lsearch -exact $core_cells $driver] >= 0}]
  set pad [string match PAD* [[$driver getMaster] getType]]
  set early {}
  set late {}
  set local 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    # The pad's tree resets no falling-edge register, and its other loads (the bypass muxes' test
    # inputs and the SPI release gate) have a whole cycle or more, so they join the tree by place.
    if {$inside && [lsearch -exact $core_cells [$iterm getInst]] >= 0 && ![register_reset $iterm]} {
      incr local
    } elseif {!$pad && [early_load $iterm]} {
      lappend early $iterm
    } else {
      lappend late $iterm
    }
  }
  incr tree_count
  set prefix reset_tree_$tree_count
  lassign [centre $driver] x y
  set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]]), [ord::dbu_to_microns [$core xMax]])}]
  set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]]), [ord::dbu_to_microns [$core yMax]])}]
  set root_spot [row_spot $x $y]
  foreach iterm [concat $early $late] {
    $iterm disconnect
  }
  set root [new_buffer [setting RESET_ROOT_BUFFER] ${prefix}_root $root_spot]

  # Test-mode removal
  # In test mode the tester may raise rst_n 1 ns after a rising edge of core_clk. The registers on
  # the pad's own tree (the rewrite port and the synchronizers' flops) then see it about 1.9 ns
  # later at slow, ahead of that edge's arrival through the clock tree and their removal time, so
  # delay cells stand between the pad and the root.
  set feed $net
  if {$pad} {
    set index 0
    foreach master [setting RESET_PAD_DELAY] {
      set delay [new_buffer $master ${prefix}_delay_[incr index] $root_spot]
      [$delay findITerm A] connect $feed
      set feed [[$delay findITerm X] getNet]
    }
  }
  [$root findITerm A] connect $feed

  # Early branches
  # The early loads of one tree stand in different units across the core, so a branch of four
  # runs a millimetre or more. Where the root has branches to spare beside the tops of the tree,
  # the early loads take them, down to two loads a branch.
  set buffers 1
  set branches [expr {([llength $early] + [setting RESET_EARLY_FANOUT] - 1) / [setting RESET_EARLY_FANOUT]}]
  if {$branches >= $fanout} {
    error "reset tree $name: [llength $early] early loads need more than the root buffer's $fanout branches"
  }
  set tops [llength $late]
  set per_buffer [setting RESET_LEAF_FANOUT]
  while {$tops > $fanout - $branches} {
    set tops [expr {($tops + $per_buffer - 1) / $per_buffer}]
    set per_buffer $fanout
  }
  set branches [expr {max($branches, min([llength $early] / 2, $fanout - $tops))}]
  set early_group [expr {$branches ? ([llength $early] + $branches - 1) / $branches : 1}]
  foreach {kind loads group leaves cells top} [list early $early $early_group $early_group [setting RESET_EARLY_BUFFERS] \
      $branches late $late $fanout [setting RESET_LEAF_FANOUT] [setting RESET_TREE_BUFFERS] [expr {$fanout - $branches}]] {
    if {![llength $loads]} {
      continue
    }
    set sinks $reports/${prefix}_${kind}_sinks.txt
    set handle [open $sinks w]
    set loads_by_name {}
    set places {}
    set index 0
    foreach iterm $loads {
      puts $handle "load_$index [join [centre [$iterm getInst]]]"
      dict set loads_by_name load_$index $iterm
      dict set places load_$index [centre [$iterm getInst]]
      incr index
    }
    close $handle
    set tree $reports/${prefix}_${kind}_tree.txt
    puts [exec $::env(PYTHON) flow/buffer_tree.py --sinks $sinks --root {*}[lrange $root_spot 0 1] --fanout $group \
      --leaf-fanout $leaves --root-fanout $top --prefix ${prefix}_$kind --tree $tree]
    puts "reset tree: ${prefix}_$kind, [regroup $tree $places $group] far loads moved"
    incr buffers [hang_tree $tree $root $loads_by_name $cells]
  }
  set root_net [[$root findITerm X] getNet]
  space_wide $root_net [net_span $root_net]

  # Held as built, nets and buffers
  $net setDoNotTouch 1
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
  incr buffer_count $buffers
  puts "reset tree: $name from [$driver getName], [llength $early] early loads, [llength $late] other loads and\
    $local cells of the core reset, $buffers buffers, root at [lrange $root_spot 0 1]"
}
puts "reset trees: $tree_count trees, $buffer_count buffers"

# Gate and muxes of the core reset
# They take at least their _2 size, and their outputs are held. With the release gate's output
# free, the repair left an and2_1 with a buffer behind it. The cells themselves stay free, since
# the scan stage moves the muxes' selects onto the test_mode tree.
foreach inst $core_cells {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    continue
  }
  if {[regsub {_1$} [$master getName] _2 stronger] && ![catch {find_master $stronger} twin]} {
    $inst swapMaster $twin
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
connect_supplies
