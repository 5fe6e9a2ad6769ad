# Crossbar region: the crossbar's registers are held to the spine between the two channel mouths,
# on the mirror axis of the bank array, beside the back edges of the middle rows where no bank has
# pins. Every bank's return bus then runs along its own channel and turns into the spine at its own
# mouth, and no bus passes another bank's pin corner. The box comes from the placed banks.

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu [setting MACRO_HALO]]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# Spine and middle rows
set west_edge [$core xMin]
set east_edge [$core xMax]
set row_bottoms {}
set row_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [setting BANK_MACRO]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $middle} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  lappend row_bottoms [$box yMin]
  lappend row_tops [$box yMax]
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set row_tops [lsort -integer -unique $row_tops]
if {[llength $row_bottoms] != 4} {
  error "crossbar region: [llength $row_bottoms] bank rows found, four expected"
}
set box [list [expr {$west_edge + $halo}] [lindex $row_bottoms 1] [expr {$east_edge - $halo}] [lindex $row_tops 2]]

set region [$block findRegion crossbar]
if {$region eq "NULL"} {
  set region [odb::dbRegion_create $block crossbar]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
}
set group [$block findGroup crossbar]
if {$group eq "NULL"} {
  set group [odb::dbGroup_create $region crossbar]
}

# Members: every register of the bank array but the pin and DOUT registers, which stand at the
# SRAM pins. Clock gates are left to the next step.
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || ![$master isSequential] || [$inst getGroup] ne "NULL"} {
    continue
  }
  if {[string match sg13g2_*lgcp* [$master getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![string match u_core.u_bank_array.* $name] || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  if {[string match {u_core.u_bank_array.g_bank\[*\].pin_*} $name] \
    || [string match {u_core.u_bank_array.g_bank\[*\].dout_*} $name]} {
    continue
  }
  $group addInst $inst
  incr count
}

# A clock gate stands with the registers that it drives
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getGroup] eq $group} {
      $group addInst $inst
      incr gates
      break
    }
  }
}

puts "crossbar region: [lmap value $box {format %.1f [ord::dbu_to_microns $value]}] takes $count registers and $gates clock gates"
