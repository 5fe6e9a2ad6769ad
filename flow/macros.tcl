# SRAM placement, halos and the southeast keep-out

source flow/common.tcl
read_db $::env(FLOORPLAN)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]

# Macros by their master's class
set listing [stage_dir]/macros.txt
set handle [open $listing w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $handle

set placement [stage_dir]/macro_placement.txt
puts [exec $::env(PYTHON) flow/macro_place.py --core {*}$core_box --macros $listing \
  --lefs {*}$::env(SRAM_LEFS) --out $placement]

set handle [open $placement]
foreach line [split [read $handle] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 4} {
    lassign $fields name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }
}
close $handle

# Halos
# A placement blockage around every SRAM keeps standard cells off its edges and its supply pins.
set halo [ord::microns_to_dbu [setting MACRO_HALO]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# Southeast keep-out
# Held empty on every layer for a later block: no cells, no wires and no grid.
set side [ord::microns_to_dbu [setting KEEPOUT_SIDE]]
set keepout [list [expr {[$core xMax] - $side}] [$core yMin] [$core xMax] [expr {[$core yMin] + $side}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

cut_rows -halo_width_x [setting MACRO_HALO] -halo_width_y [setting MACRO_HALO]

save_stage macros
