# Pad ring: slots by cost to the core pins each pad serves, corners, fillers

source flow/common.tcl
read_db $::env(MACROS)

set block [ord::get_db_block]
set die [ord::dbu_to_microns [[$block getDieArea] xMax]]
set depth [expr {[setting IO_OUTSIDE] + [setting IO_DEPTH]}]
set pitch [expr {($die - 2 * $depth) / [setting PADS_PER_SIDE]}]

# Pads by query
# A signal pad is named by the chip port on its pad pin. A supply pad's kind is the pin whose
# shape reaches the bond edge of the cell (y = 0), which tells vdd, vss, iovdd and iovss apart.
proc bond_pin {master} {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0} {
          return [$mterm getName]
        }
      }
    }
  }
  return ""
}

proc pad_side {signal} {
  regsub {\[\d+\]$} $signal "" base
  foreach side {west east north south} {
    if {$base in [setting PADS_[string toupper $side]]} {
      return $side
    }
  }
  error "port $signal has no side in the settings"
}

set pad_list [stage_dir]/pads.txt
set pin_list [stage_dir]/served_pins.txt
set pads [open $pad_list w]
set served [open $pin_list w]
set signal_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match PAD* [$master getType]] || [$master getType] eq "PAD_SPACER"} {
    continue
  }
  set bond [$inst findITerm pad]
  if {$bond eq "NULL"} {
    puts $pads "[$inst getName] [bond_pin $master] -"
    continue
  }
  set signal [[lindex [[$bond getNet] getBTerms] 0] getName]
  puts $pads "[$inst getName] signal [pad_side $signal]"
  lappend signal_pads $inst
}
close $pads

# Trial placement
# Every signal pad of a side stands at the middle of that side for now, so that the trial
# positions of the cells it serves come from the core's own connectivity, not from a slot.
set middle [expr {$die / 2.0}]
foreach inst $signal_pads {
  set side [pad_side [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]]
  set spot [dict get [dict create west [list $depth $middle] east [list [expr {$die - $depth}] $middle] \
    south [list $middle $depth] north [list $middle [expr {$die - $depth}]]] $side]
  $inst setLocation [ord::microns_to_dbu [lindex $spot 0]] [ord::microns_to_dbu [lindex $spot 1]]
  $inst setPlacementStatus FIRM
}
source flow/crossbar_region.tcl
load_wires
global_placement -skip_io -density [setting PLACE_DENSITY] -overflow 0.3

foreach inst $signal_pads {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getMTerm] eq [[$inst getMaster] findMTerm pad]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst} {
        set box [$cell getBBox]
        puts $served "[$inst getName] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]\
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
      }
    }
  }
}
close $served

foreach inst [$block getInsts] {
  if {[is_std_cell $inst]} {
    $inst setPlacementStatus NONE
  }
}
foreach inst $signal_pads {
  $inst setPlacementStatus NONE
}

# Slots: those of the pinout, checked against the pads, with the cost of each signal's slot
set slot_file [stage_dir]/pad_slots.txt
puts [exec $::env(PYTHON) flow/pad_slots.py --pads $pad_list --pins $pin_list --die $die --pitch $pitch \
  --keep flow/pinout.txt --out $slot_file]

# Ring
# Supply rules go first, so that the rails that the pads join by abutment take the supply nets.
connect_supplies
make_fake_io_site -name corner_site -width [setting IO_DEPTH] -height [setting IO_DEPTH]
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site corner_site \
  -offset [setting IO_OUTSIDE]
set handle [open $slot_file]
foreach line [split [read $handle] "\n"] {
  # Fields are split by hand, since names hold escaped brackets that list parsing would eat
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 3} {
    lassign $fields side index name
    set width [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]
    set start [expr {$depth + $index * $pitch + ($pitch - $width) / 2.0}]
    place_pad -row IO_[string toupper $side] -location $start $name
  }
}
close $handle
place_corners sg13g2_Corner
foreach side {NORTH SOUTH EAST WEST} {
  place_io_fill -row IO_$side sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
remove_io_rows
place_io_terminals */pad

# Signal ports on Metal5
# The terminals land on the pad pin's top layer, TopMetal2, which is kept for the grid and ring.
# The pad pin has the same shape on every layer from Metal2 up, so each signal port takes its
# Metal5 shape instead.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $metal5 {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

save_stage io
