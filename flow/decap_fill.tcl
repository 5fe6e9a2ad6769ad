# Decap cells around the keep-out, before detailed routing
# The keep-out holds no Activ, and on the 2,816 um die one 800 um window of the density rule holds
# the keep-out, an SRAM and rows that are mostly filler cells, whose own Activ comes to about 30%.
# That window fell under the kit's 25% (AFil.g2). Decap cells carry about 50% Activ, so every free
# stretch of the rows within reach of the keep-out takes decap cells in place of fill. Placed before
# detailed routing they leave Metal1 clean (M1.b).

set block [ord::get_db_block]
set core [$block getCoreArea]
set side [ord::microns_to_dbu [setting KEEPOUT_SIDE]]
set reach [ord::microns_to_dbu [setting DECAP_REACH]]
set zone [list [expr {[$core xMax] - $side - $reach}] [$core yMin] [$core xMax] [expr {[$core yMin] + $side + $reach}]]
set masters [lmap name [setting DECAP_CELLS] {find_master $name}]

# Cells by row, blockages (the keep-out and the SRAM halos) with them
set taken [dict create]
foreach inst [$block getInsts] {
  if {![is_std_cell $inst] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set count 0
set area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [lindex $zone 1] || [$box yMax] > [lindex $zone 3] \
    || [$box xMax] <= [lindex $zone 0] || [$box xMin] >= [lindex $zone 2]} {
    continue
  }
  set site [[$row getSite] getWidth]
  set low [expr {max([$box xMin], [lindex $zone 0])}]
  set low [expr {[$box xMin] + int(ceil(double($low - [$box xMin]) / $site)) * $site}]
  set cells [expr {[dict exists $taken [$box yMin]] ? [lsort -integer -index 0 [dict get $taken [$box yMin]]] : {}}]
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$blocked yMin] < [$box yMax] && [$blocked yMax] > [$box yMin]} {
      lappend cells [list [$blocked xMin] [$blocked xMax]]
    }
  }
  set cells [lsort -integer -index 0 $cells]
  lappend cells [list [$box xMax] [$box xMax]]
  foreach cell $cells {
    lassign $cell start end
    # The free stretch from low to this cell, filled largest decap first
    foreach master $masters {
      set width [$master getWidth]
      while {$low + $width <= $start && $low >= [$box xMin]} {
        set decap [odb::dbInst_create $block $master decap_fill_$count]
        $decap setOrient [$row getOrient]
        $decap setLocation $low [$box yMin]
        $decap setPlacementStatus FIRM
        set low [expr {$low + $width}]
        set area [expr {$area + $width * [$master getHeight]}]
        incr count
      }
    }
    set low [expr {max($low, $end)}]
  }
}
connect_supplies
puts [format "decap fill: %d cells, %.0f um2 within %s um of the keep-out" $count \
  [expr {$area / 1.0e6}] [setting DECAP_REACH]]
