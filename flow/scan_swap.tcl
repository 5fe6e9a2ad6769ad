# Scan flop swap: every flop takes its scan twin (sg13g2_dfrbp_1 -> sg13g2_sdfrbp_1)
# Until the chains are stitched, SCE hangs on the scan enable from its pad and SCD on the
# flop's own Q, so that shifting holds every flop and the function is unchanged.

set block [ord::get_db_block]

# Scan enable net: the core side of the pad on port scan_en, made if nothing reads it yet
# The pin is taken by name, because the pad pin is an inout and counts as an output as well.
set port [$block findBTerm scan_en]
set enable_pad [[lindex [[$port getNet] getITerms] 0] getInst]
set enable_pin [$enable_pad findITerm p2c]
set enable_net [$enable_pin getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en_core]
  $enable_pin connect $enable_net
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || ![$master isSequential] || [$master findMTerm SCE] ne "NULL"} {
    continue
  }
  if {![regsub {^(sg13g2_)(df\w+)$} [$master getName] {\1s\2} twin_name]} {
    lappend kept [$master getName]
    continue
  }
  if {[catch {find_master $twin_name} twin]} {
    lappend kept [$master getName]
    continue
  }

  # The twin has more pins, so the flop is made anew under its own name and wired as before.
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
  set q [[$scan findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block "${name}_scan_hold"]
    [$scan findITerm Q] connect $q
  }
  [$scan findITerm SCD] connect $q
  incr swapped
}
puts "scan swap: $swapped flops take their scan twin"
if {[llength $kept]} {
  puts "scan swap: no twin for [lsort -unique $kept]"
}

# The placement repair would buffer the net's 7,700 pins only for the scan stage to strip them,
# so the net is held until the placement frees every net.
$enable_net setDoNotTouch 1
