# Links from the core supply pads to the core ring, and the supply pins at the bond pads
#
# The grid generator's pad connection draws nothing with this pad library, so the links are
# drawn here. Each VDD pad is joined on TopMetal2 from its own TopMetal2 pin to the outer (VDD)
# ring. Each VSS pad is joined from its TopMetal1 rail to the inner (VSS) ring: on TopMetal1
# under the north and south rings, which are TopMetal2, and on TopMetal2 over the east and west
# rings, which are TopMetal1.

set block [ord::get_db_block]
set die [$block getDieArea]
set ::link_width [ord::microns_to_dbu [setting PAD_LINK_WIDTH]]
set ::clearance [ord::microns_to_dbu [setting PAD_LINK_CLEARANCE]]
set tech [ord::get_db_tech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]

# Depths in the pad cell, from its bond edge: the TopMetal2 pin of the VDD pad, and the
# TopMetal1 rails of vdd and vss that run through every pad
set vdd_pin_depth [ord::microns_to_dbu 142.0]
set vss_rail_depth [list [ord::microns_to_dbu 160.0] [ord::microns_to_dbu 178.0]]

# The ring's own via, 5 x 5 cuts between TopMetal1 and TopMetal2
set ::ring_width [ord::microns_to_dbu [setting RING_WIDTH]]
set ::ring_via NULL
foreach via [$block getVias] {
  set box [$via getBBox]
  if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2" &&
      [$box getDX] == $::ring_width && [$box getDY] == $::ring_width} {
    set ::ring_via $via
  }
}
if {$::ring_via eq "NULL"} {
  error "no TopMetal1 to TopMetal2 via of the ring's width"
}

proc pad_side {inst} {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set gaps [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set side south
  set least [dict get $gaps south]
  dict for {name gap} $gaps {
    if {$gap < $least} {
      set side $name
      set least $gap
    }
  }
  return $side
}

# Depth into the core from the pad's bond edge, as a die coordinate
proc depth_to_die {inst side depth} {
  set box [$inst getBBox]
  switch $side {
    south { return [expr {[$box yMin] + $depth}] }
    north { return [expr {[$box yMax] - $depth}] }
    west { return [expr {[$box xMin] + $depth}] }
    east { return [expr {[$box xMax] - $depth}] }
  }
}

# The ring wire of a net on one side: its outermost wire along that side outside the core
proc ring_wire {net side} {
  set core [[ord::get_db_block] getCoreArea]
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set flat [expr {[$box getDX] > [$box getDY]}]
      switch $side {
        south { set outside [expr {$flat && [$box yMax] <= [$core yMin]}]; set edge [expr {-[$box yMin]}] }
        north { set outside [expr {$flat && [$box yMin] >= [$core yMax]}]; set edge [$box yMax] }
        west { set outside [expr {!$flat && [$box xMax] <= [$core xMin]}]; set edge [expr {-[$box xMin]}] }
        east { set outside [expr {!$flat && [$box xMin] >= [$core xMax]}]; set edge [$box xMax] }
      }
      if {$outside && ($found eq {} || $edge > [lindex $found 0])} {
        set found [list $edge $box]
      }
    }
  }
  if {$found eq {}} {
    error "no [$net getName] ring on the $side side"
  }
  return [lindex $found 1]
}

# Supply shapes in the way of a link on a layer: other nets' wires, and every via on that
# layer, since a link's own vias must not meet the ring's.
proc other_shapes {net layer} {
  set shapes {}
  foreach other [[ord::get_db_block] getNets] {
    if {![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set on_layer [expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}]
        } else {
          set on_layer [expr {$other ne $net && [$box getTechLayer] eq $layer}]
        }
        if {$on_layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

proc overlaps {rect shapes gap} {
  lassign $rect x1 y1 x2 y2
  foreach shape $shapes {
    lassign $shape a1 b1 a2 b2
    if {$x1 < $a2 + $gap && $a1 < $x2 + $gap && $y1 < $b2 + $gap && $b1 < $y2 + $gap} {
      return 1
    }
  }
  return 0
}

# A link as a rectangle: along the side from low to low + width, in depth from near to far
proc link_rect {side low width near far} {
  set depth [lsort -integer [list $near $far]]
  if {$side in {south north}} {
    return [list $low [lindex $depth 0] [expr {$low + $width}] [lindex $depth 1]]
  }
  return [list [lindex $depth 0] $low [lindex $depth 1] [expr {$low + $width}]]
}

# The first position along the pad, from its middle outward, where the link clears other nets
proc clear_position {inst side layer net near far lower upper} {
  set box [$inst getBBox]
  set start [expr {$side in {south north} ? [$box xMin] : [$box yMin]}]
  set middle [expr {$start + ($lower + $upper - $::link_width) / 2}]
  set shapes [other_shapes $net $layer]
  set step [ord::microns_to_dbu 1.0]
  for {set offset 0} {$offset <= ($upper - $lower - $::link_width) / 2} {incr offset $step} {
    foreach low [list [expr {$middle - $offset}] [expr {$middle + $offset}]] {
      if {![overlaps [link_rect $side $low $::link_width $near $far] $shapes $::clearance]} {
        return $low
      }
    }
  }
  error "no clear track for the [$net getName] link of [$inst getName]"
}

# Vias of the ring's size along a link, centred on a line across it
proc link_vias {swire side low centre} {
  set count [expr {$::link_width / $::ring_width}]
  set first [expr {$low + ($::link_width - $count * $::ring_width + $::ring_width) / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$first + $index * $::ring_width}]
    if {$side in {south north}} {
      odb::dbSBox_create $swire $::ring_via $along $centre STRIPE
    } else {
      odb::dbSBox_create $swire $::ring_via $centre $along STRIPE
    }
  }
}

proc ring_centre {ring side} {
  if {$side in {south north}} {
    return [expr {([$ring yMin] + [$ring yMax]) / 2}]
  }
  return [expr {([$ring xMin] + [$ring xMax]) / 2}]
}

proc ring_inner_edge {ring side} {
  switch $side {
    south { return [$ring yMax] }
    north { return [$ring yMin] }
    west { return [$ring xMax] }
    east { return [$ring xMin] }
  }
}

# Links of every core supply pad
set vdd_net [$block findNet VDD]
set vss_net [$block findNet VSS]
set links 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set side [pad_side $inst]
  set pad_length [expr {$side in {south north} ? [[$inst getBBox] getDX] : [[$inst getBBox] getDY]}]

  if {$master eq "sg13g2_IOPadVdd"} {
    # TopMetal2 from the pad's pin into the VDD ring, with vias where that ring is TopMetal1
    set ring [ring_wire $vdd_net $side]
    set near [depth_to_die $inst $side $vdd_pin_depth]
    set far [ring_inner_edge $ring $side]
    set pin_margin [ord::microns_to_dbu 7.5]
    set low [clear_position $inst $side $top2 $vdd_net $near $far $pin_margin [expr {$pad_length - $pin_margin}]]
    set swire [odb::dbSWire_create $vdd_net ROUTED]
    odb::dbSBox_create $swire $top2 {*}[link_rect $side $low $link_width $near $far] STRIPE
    if {$side in {west east}} {
      link_vias $swire $side $low [ring_centre $ring $side]
    }
  } else {
    set ring [ring_wire $vss_net $side]
    set far [ring_inner_edge $ring $side]
    set swire [odb::dbSWire_create $vss_net ROUTED]
    if {$side in {south north}} {
      # TopMetal1 from the vss rail under the VDD ring, up into the VSS ring
      set near [depth_to_die $inst $side [lindex $vss_rail_depth 0]]
      set low [clear_position $inst $side $top1 $vss_net $near $far 0 $pad_length]
      odb::dbSBox_create $swire $top1 {*}[link_rect $side $low $link_width $near $far] STRIPE
      link_vias $swire $side $low [ring_centre $ring $side]
    } else {
      # TopMetal2 from a via on the vss rail, over the VDD ring, down into the VSS ring
      set near [depth_to_die $inst $side [lindex $vss_rail_depth 0]]
      set low [clear_position $inst $side $top2 $vss_net $near $far 0 $pad_length]
      odb::dbSBox_create $swire $top2 {*}[link_rect $side $low $link_width $near $far] STRIPE
      set rail_centre [depth_to_die $inst $side [expr {([lindex $vss_rail_depth 0] + [lindex $vss_rail_depth 1]) / 2}]]
      link_vias $swire $side $low $rail_centre
      link_vias $swire $side $low [ring_centre $ring $side]
    }
  }
  incr links
}
puts "pad links: $links supply pads joined to the core ring"

# Supply pins
# Each supply net takes a pin on the bond edge of every pad of its kind, where the package feeds it.
set pad_kinds {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set bond_depth [ord::microns_to_dbu 3.0]
set bond_margin [ord::microns_to_dbu 5.0]
foreach {master name} $pad_kinds {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  # A special net's pin is special too, as DEF reads it back, so that a DEF written again from
  # this database is the same file.
  $bterm setSpecial
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set side [pad_side $inst]
    set pad_length [expr {$side in {south north} ? [[$inst getBBox] getDX] : [[$inst getBBox] getDY]}]
    set box [$inst getBBox]
    set start [expr {$side in {south north} ? [$box xMin] : [$box yMin]}]
    set edge [depth_to_die $inst $side 0]
    set inside [depth_to_die $inst $side $bond_depth]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top2 {*}[link_rect $side [expr {$start + $bond_margin}] \
      [expr {$pad_length - 2 * $bond_margin}] $edge $inside]
    $pin setPlacementStatus FIRM
  }
}
