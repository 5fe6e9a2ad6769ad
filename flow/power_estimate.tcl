# Power estimate of the clock tree stage on the workload's activity, at the typical corner

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
source $::env(RC_SCRIPT)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# Activity of every cell pin
# The simulator writes the activity of nets alone, since the cell models are leaves of its
# hierarchy, and read_saif matches only the pins that a file names. Each net's figures are
# therefore written again for every cell pin on it, in a file of the same scope. Nets outside
# the scope are left out.
set saif [open $::env(POWER_SAIF) r]
set text [read $saif]
close $saif
regexp {\(DURATION\s+(\d+)\)} $text -> duration
regexp {\(TIMESCALE\s+([^)]+)\)} $text -> timescale

set pins_of {}
set nets_read 0
set nets_missing 0
set nets_x 0
set scope {}
foreach line [split $text \n] {
  if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend scope $name
  } elseif {[regexp {^\((NET|PORT)\s*$} $line]} {
    lappend scope {}
  } elseif {$line eq ")"} {
    set scope [lrange $scope 0 end-1]
  } elseif {[regexp {^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX (\d+)\) \(TC \d+\))\)$} $line -> name figures x_time]
      && [join [lrange $scope 0 end-1] /] eq $::env(POWER_SCOPE)} {
    incr nets_read
    if {$x_time > 0.01 * $duration} {
      incr nets_x
    }
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      incr nets_missing
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict lappend pins_of [[$iterm getInst] getName] "([[$iterm getMTerm] getName] $figures)"
      }
    }
    if {[llength [$net getBTerms]]} {
      dict lappend pins_of {} "($name $figures)"
    }
  }
}
unset text

set out $::env(POWER_DIR)
lassign [split $::env(POWER_SCOPE) /] bench dut
set pin_saif [open $out/pins.saif w]
puts $pin_saif "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
puts $pin_saif "(TIMESCALE $timescale)\n(DURATION $duration)\n(INSTANCE $bench\n(INSTANCE $dut"
if {[dict exists $pins_of {}]} {
  puts $pin_saif "(NET\n[join [dict get $pins_of {}] \n]\n)"
}
dict for {inst pins} $pins_of {
  if {$inst ne {}} {
    regsub -all {([^A-Za-z0-9_])} [string map {\\ {}} $inst] {\\\1} inst
    puts $pin_saif "(INSTANCE $inst\n(NET\n[join $pins \n]\n)\n)"
  }
}
puts $pin_saif ")\n)\n)"
close $pin_saif
puts "power: $nets_read nets in the activity, $nets_missing of them not in the database"

read_saif -scope $::env(POWER_SCOPE) $out/pins.saif
with_output_to_variable counts {report_activity_annotation}
with_output_to_variable unannotated_list {report_activity_annotation -report_unannotated}
set annotated 0
set unannotated 0
regexp -line {^saif\s+(\d+)} $counts -> annotated
regexp -line {^unannotated\s+(\d+)} $counts -> unannotated
set missing {}
foreach pin [regexp -all -inline -line {^ \S+$} $unannotated_list] {
  dict set missing [string map {\\ {}} [string trim $pin]] 1
}

# Clock of each cell
# A cell behind a clock gate takes the gate's name, one reached from a clock source through
# buffers, inverters, clock muxes and pads alone is on the tree above the gates. The clock pins
# of the registers, gates and SRAMs that these nets reach are kept for the annotation check.
set clock_of {}
set clock_pins {}
proc clock_fanout {net label} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set through [regexp {^sg13g2_(buf|inv|mux2)|^sg13g2_IOPad} [[$inst getMaster] getName]]
      if {!$through} {
        dict set ::clock_pins "$name/[[$iterm getMTerm] getName]" 1
      }
      if {[dict exists $::clock_of $name]} {
        continue
      }
      dict set ::clock_of $name $label
      if {$through} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
    clock_fanout [[$inst findITerm GCLK] getNet] [$inst getName]
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    } else {
      set net [[$block findBTerm $name] getNet]
    }
    if {$net ne "NULL"} {
      clock_fanout $net tree
    }
  }
}

# Annotation check
# Sign-off wants the activity of 95% of the pins. A gate's output or a register's clock pin on a
# default activity would price the gated groups wrongly, so each of those must be annotated too.
set pins [expr {$annotated + $unannotated}]
set gate_outputs_missing 0
foreach gate $gates {
  if {[dict exists $missing [string map {\\ {}} $gate]/GCLK]} {
    incr gate_outputs_missing
  }
}
set clock_pins_missing 0
foreach pin [dict keys $clock_pins] {
  if {[dict exists $missing [string map {\\ {}} $pin]]} {
    incr clock_pins_missing
  }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
set summary [open $out/annotation.txt w]
puts $summary "nets_in_activity $nets_read"
puts $summary "nets_not_in_database $nets_missing"
puts $summary "nets_unknown_over_1pct $nets_x"
puts $summary "pins_annotated $annotated"
puts $summary "pins_default $unannotated"
puts $summary [format "pins_annotated_pct %.2f" $share]
puts $summary "clock_gates [llength $gates]"
puts $summary "clock_gate_outputs_default $gate_outputs_missing"
puts $summary "clock_pins [dict size $clock_pins]"
puts $summary "clock_pins_default $clock_pins_missing"
close $summary
puts "power: [format %.2f $share]% of $pins pins annotated, $gate_outputs_missing of [llength $gates]\
  clock gate outputs and $clock_pins_missing of [dict size $clock_pins] clock pins left default"
if {$share < 95.0 || $gate_outputs_missing > 0 || $clock_pins_missing > 0.05 * [dict size $clock_pins]} {
  error "power: the activity does not cover the design, see $out/annotation.txt"
}

# Power by cell group and by instance
report_power -digits 4 > $out/power.rpt
with_output_to_variable json {report_power -instances [get_cells *] -format json -digits 6}
set number {([-+.0-9eE]+)}
set entry {"name": "((?:[^"\\]|\\.)*)",\s*}
foreach field {internal switching leakage total} {
  append entry "\"$field\": $number,?\\s*"
}
set table [open $out/instances.tsv w]
set rows 0
puts $table [join {instance cell internal_w switching_w leakage_w total_w clock} \t]
foreach {match name internal switching leakage total} [regexp -all -inline $entry $json] {
  set name [string map {\\\\ \\} $name]
  set master [[[$block findInst $name] getMaster] getName]
  set clock [expr {[dict exists $clock_of $name] ? [string map {\\ {}} [dict get $clock_of $name]] : "-"}]
  puts $table [join [list [string map {\\ {}} $name] $master $internal $switching $leakage $total $clock] \t]
  incr rows
}
close $table
if {$rows != [llength [$block getInsts]]} {
  error "power: $rows of [llength [$block getInsts]] instances in the power table"
}
