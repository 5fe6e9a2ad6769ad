# Output registers at their pads, once the logic is placed
# A flop that drives an output pad, with any buffers in between, is moved to the row nearest its pad, and the legalizer finds it
# a site there. The bank columns reach the core edges, so the placer can leave one hundreds of
# microns away, and the forwarded rw_clk flop so lost 0.5 ns into its pad in the shift mode.
# The buffers between them go, since the flop now stands beside its pad, and the clock tree stage
# needs the rw_clk flop to drive its pad itself.
set core [$block getCoreArea]
set count 0
set between {}
foreach inst [$block getInsts] {
  if {![string match PAD* [[$inst getMaster] getType]]} {
    continue
  }
  set pin [$inst findITerm c2p]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  # The driver, through the buffers that repair put in front of the pad
  set flop "NULL"
  set chain {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[[$driver getMaster] isSequential]} {
      set flop $driver
      break
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$flop eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  lassign [row_spot [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] spot_x spot_y orient
  $flop setOrient $orient
  $flop setLocation [ord::microns_to_dbu $spot_x] [ord::microns_to_dbu $spot_y]
  foreach cell $chain {
    lappend between [$cell getName]
  }
  incr count
}
if {[llength $between]} {
  remove_buffers {*}$between
}
puts "pad registers: $count output registers moved to their pads, [llength $between] buffers before them removed"
