# Bad input of the clock tree report: one register more on the fullest leaf net of core_clk

source flow/common.tcl
read_db $::env(CLOCK_REPORT_DB)
set block [ord::get_db_block]

# Leaf nets: every load a register clock pin
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || ![[[$iterm getInst] getMaster] isSequential]
        || [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
      set pins {}
      break
    }
    lappend pins $iterm
  }
  if {[llength $pins]} {
    lappend leaves [list [llength $pins] [$net getName] $net $pins]
  }
}
set leaves [lsort -index 1 $leaves]
set leaves [lsort -integer -decreasing -index 0 $leaves]

# The fullest net takes registers from the next nets, one from each that keeps a load of its own,
# until it drives one load more than the clock tree settings allow
lassign [lindex $leaves 0] count name target
set moved {}
foreach leaf [lrange $leaves 1 end] {
  if {$count > [setting CTS_CLUSTER_SIZE]} {
    break
  }
  lassign $leaf donor_count donor_name donor pins
  if {$donor_count > 1} {
    set pin [lindex $pins 0]
    $pin disconnect
    $pin connect $target
    lappend moved "[[$pin getInst] getName]/CLK from $donor_name"
    incr count
  }
}
puts "clock report bad input: $name now drives $count loads, with [join $moved {, }]"
write_db $::env(CLOCK_REPORT_BAD)
