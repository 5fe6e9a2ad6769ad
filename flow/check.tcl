# Flow check on the placed design: constraints complete and matching, placement legal, supplies joined

source flow/common.tcl
read_db $::env(PLACED)
set failures {}

# Constraints that match nothing
with_output_to_variable sdc_log {
  load_constraints
}
puts $sdc_log
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|names nothing|does nothing).*$} $sdc_log]
if {[llength $unmatched]} {
  lappend failures "[llength $unmatched] constraint(s) match nothing"
}

# Unconstrained endpoints and other gaps
# A forwarded clock's output port is the source of its generated clock, timed through the data
# outputs against it, so it is no unconstrained endpoint.
load_wires
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
puts $setup_log
set gaps {}
set listing ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> listing]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    if {![string match "*unconstrained endpoint*" $listing] || $name ni $clock_sources} {
      lappend gaps "$listing $name"
    }
  }
}
if {[llength $gaps]} {
  lappend failures "check_setup: [llength $gaps] gap(s), first: [lindex $gaps 0]"
}

# Legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Every supply net joined
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

set mode [setting CHECK_MODE]
set report [open [stage_dir]/flow_check_$mode.txt w]
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "FAIL $mode: $failure"
    puts "FAIL $mode: $failure"
  }
  close $report
  exit 1
}
puts $report "PASS $mode: constraints, endpoints, placement and supplies"
close $report
puts "PASS $mode: constraints, endpoints, placement and supplies"
