# Pin registers: each flop wired straight to an SRAM signal pin is placed in the rows in front of
# that pin, before global placement, and held there until the cells are legal

set block [ord::get_db_block]
set halo [ord::microns_to_dbu [setting MACRO_HALO]]

proc pin_edge {inst} {
  # Which side of the placed macro holds its signal pins
  set box [$inst getBBox]
  set count [dict create bottom 0 top 0 left 0 right 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [dict create bottom [expr {[$pin yMin] - [$box yMin]}] top [expr {[$box yMax] - [$pin yMax]}] \
      left [expr {[$pin xMin] - [$box xMin]}] right [expr {[$box xMax] - [$pin xMax]}]]
    set near [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    dict incr count $near
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

# The flop on a pin's net, if exactly one flop sits there
proc pin_register {inst iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return "NULL"
  }
  set flops {}
  foreach other [$net getITerms] {
    set cell [$other getInst]
    if {$cell ne $inst && [string match CORE* [[$cell getMaster] getType]] && [[$cell getMaster] isSequential]} {
      lappend flops $cell
    }
  }
  return [expr {[llength [lsort -unique $flops]] == 1 ? [lindex $flops 0] : "NULL"}]
}

set placed_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set edge [pin_edge $inst]
  if {$edge ni {bottom top}} {
    puts "pin registers: [$inst getName] has its pins on the $edge edge, left to the placer"
    continue
  }
  set box [$inst getBBox]

  # Rows in front of the pin edge, nearest first
  set rows {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} {
      continue
    }
    if {$edge eq "bottom"} {
      set gap [expr {[$box yMin] - $halo - [$rbox yMax]}]
    } else {
      set gap [expr {[$rbox yMin] - [$box yMax] - $halo}]
    }
    if {$gap >= 0 && $gap < [setting PIN_REGISTER_ROWS] * [[$row getSite] getHeight]} {
      lappend rows [list $gap $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  # Registers by pin position
  set wanted {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set flop [pin_register $inst $iterm]
    if {$flop eq "NULL" || $flop in $placed_registers} {
      continue
    }
    set pin [$iterm getBBox]
    lappend wanted [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $flop]
    lappend placed_registers $flop
  }

  # Greedy packing: each register goes to the nearest row whose next free site lies close to its pin
  set free {}
  foreach entry $rows {
    lappend free [[[lindex $entry 1] getBBox] xMin]
  }
  set slack [ord::microns_to_dbu [setting PIN_REGISTER_SLIDE]]
  set count 0
  foreach entry [lsort -integer -index 0 $wanted] {
    lassign $entry x flop
    set width [[$flop getMaster] getWidth]
    set target [expr {$x - $width / 2}]
    for {set i 0} {$i < [llength $rows]} {incr i} {
      set row [lindex $rows $i 1]
      set site [[$row getSite] getWidth]
      set rbox [$row getBBox]
      set start [expr {max($target, [lindex $free $i])}]
      set start [expr {[$rbox xMin] + int(ceil(double($start - [$rbox xMin]) / $site)) * $site}]
      if {$start - $target <= $slack && $start + $width <= [$rbox xMax]} {
        $flop setOrient [$row getOrient]
        $flop setLocation $start [$rbox yMin]
        $flop setPlacementStatus FIRM
        lset free $i [expr {$start + $width}]
        incr count
        break
      }
    }
  }
  puts "pin registers: $count of [llength $wanted] placed at the $edge pins of [$inst getName]"
}
