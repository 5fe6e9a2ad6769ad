# Reset nets, found and taken off their loads until the reset trees are built on the placed cells

set block [ord::get_db_block]

# The net that drives a pin, past buffers and inverters
proc source_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Roots
# Every register's reset pin is traced back to the cell that drives it, a reset bypass mux or the
# rst_n pad. Each bypass mux is traced on through its inputs too, so that the pad's own net is a
# root even where no register takes rst_n directly.
set reset_roots {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set root [source_net [$pin getNet]]
  set driver [net_driver $root]
  if {$driver ne "NULL" && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
    dict set reset_roots [$root getName] $root
  }
}
dict for {name root} $reset_roots {
  set driver [net_driver $root]
  if {![string match sg13g2_mux2* [[$driver getMaster] getName]]} {
    continue
  }
  foreach input {A0 A1} {
    set feed [source_net [[$driver findITerm $input] getNet]]
    set feeder [net_driver $feed]
    if {$feeder ne "NULL" && [string match PAD* [[$feeder getMaster] getType]]} {
      dict set reset_roots [$feed getName] $feed
    }
  }
}

# Loads
# The buffers and inverter pairs of synthesis go, so that each root drives its loads directly. A
# load behind an odd number of inverters stops the stage, since a tree does not invert. Logic
# that reads the reset through an inverter keeps that inverter as its load.
proc inverted_logic {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] all kind]} {
      return 1
    }
    if {$kind eq "buf" && [inverted_logic [[$inst findITerm X] getNet]]} {
      return 1
    }
  }
  return 0
}

proc reset_loads {net inverted} {
  global stripped
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {!$inverted && [regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]] \
      && [inverted_logic [[$inst findITerm Y] getNet]]} {
      lappend loads $iterm
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] all kind]} {
      lappend stripped $inst
      set out [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[reset_loads $out [expr {$kind eq "inv" ? !$inverted : $inverted}]]
      }
    } elseif {$inverted} {
      error "reset net [$net getName]: [$inst getName] takes the inverted reset"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Off their nets
# The loads come off until flow/reset_trees.tcl builds the trees, so that neither the placement
# nor its repair sees a reset net. Held on its net, the datapath reset drove 6,383 pins from its
# bypass mux, the timing-driven placement read a worst slack of -177 us and spent its net weights
# on the recovery paths, and the SPI input and reset flag paths came out 0.3 ns worse at the
# clock tree stage. Pins are kept by name, since the repair may make a register anew in another
# size, and each root keeps its driver and is held.
set reset_pins {}
set load_count 0
dict for {name root} $reset_roots {
  set stripped {}
  set loads [reset_loads $root 0]
  foreach inst $stripped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $iterm disconnect
        if {$net ne $root && [llength [$net getITerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  set pins {}
  foreach iterm $loads {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  dict set reset_pins $name $pins
  $root setDoNotTouch 1
  incr load_count [llength $loads]
  puts "reset net: $name, [llength $loads] loads, [llength $stripped] buffers and inverters removed"
}
puts "reset nets: [dict size $reset_pins] with $load_count loads taken off"
