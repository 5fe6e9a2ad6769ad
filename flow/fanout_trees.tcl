# Buffer trees for the widest nets that are neither clocks nor resets
# The repair buffers such a net as a chain along the rows of pin registers, dozens of cells deep,
# so each net of more than FANOUT_TREE_MIN loads gets a tree of its own, built from the placed
# loads by splitting them in halves across their longer side until a group fits one buffer.
# Held nets are left alone: the reset nets get trees of their own once the logic is placed, and
# the scan stage hangs every SCE pin on a tree of its own.

set block [ord::get_db_block]
set tree_master [find_master [setting FANOUT_TREE_BUFFER]]
set group_size [setting FANOUT_TREE_GROUP]
set tree_count 0

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [center $load] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [center $load] $axis] $load]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

proc wide_nets {minimum} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $minimum || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    set clocked 0
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {CLK GATE}} {
        set clocked 1
      }
    }
    if {$driver ne "" && !$clocked && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

foreach net [wide_nets [setting FANOUT_TREE_MIN]] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set loads_before [llength $loads]
  set tree_nets [list $net]
  while {[llength $loads] > $group_size} {
    set inputs {}
    foreach group [split_groups $loads $group_size] {
      incr tree_count
      set buffer [odb::dbInst_create $block $tree_master "fanout_tree_$tree_count"]
      set branch [odb::dbNet_create $block "fanout_tree_net_$tree_count"]
      lappend tree_nets $branch
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign [center $load] x y
        incr sum_x $x
        incr sum_y $y
        $load disconnect
        $load connect $branch
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $branch
        } elseif {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $iterm connect $net
          lappend inputs $iterm
        }
      }
    }
    set loads $inputs
  }

  # Held as built, so that the timing-driven placement and the repair do not chain it again
  foreach tree_net $tree_nets {
    $tree_net setDoNotTouch 1
  }
  puts "fanout tree: [$net getName] with $loads_before loads"
}
puts "fanout trees: $tree_count buffers"
