# Read-back timing of the hand-off netlist with its parasitics and the constraints of one mode, at one corner

set views $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set mode $::env(READ_MODE)
set corner $::env(READ_CORNER)
set results $::env(READ_RESULTS)

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "read_handoff: $::mode $::corner: $message"
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_[string toupper $corner]) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design

# Constraints
# Every object that they name must be found, so any warning while they are read fails here.
sta::redirect_string_begin
set failed [catch {read_sdc $views/$design.$mode.sdc} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
require {!$failed} "$views/$design.$mode.sdc cannot be read: $message"
set first [lindex [regexp -inline {\[(?:WARNING|ERROR) [A-Z]+-\d+\][^\n]*} $warnings] 0]
require {$first eq ""} "reading $design.$mode.sdc: $first"
require {[llength [all_clocks]] > 0} "$design.$mode.sdc defines no clock"
set clocks {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    lappend clocks "[get_name $clock] generated"
  } else {
    lappend clocks [format "%s %.3f ns" [get_name $clock] [get_property $clock period]]
  }
}
puts "constraints $mode: clocks [join $clocks {, }]"

# Parasitics
# They are read after the constraints, whose port loads they must see. A driver without
# parasitics passes where its net has no load (the unused SRAM outputs) or where the net joins a
# port to its pad's own pin, which has no wire.
read_spef $views/${design}_$corner.spef
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
require {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} \
  "no parasitic annotation report: $annotation"
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
require {$partial == 0} "$partial drivers have partial parasitics"
set loaded {}
set on_pads 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net eq ""} {
    lappend loaded $name
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  set others [get_cells -quiet -of_objects $pins -filter "ref_name !~ sg13g2_IOPad*"]
  if {[llength $ports] > 0 && [llength $others] == 0} {
    incr on_pads
  } elseif {[llength $ports] > 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
require {[llength $loaded] == 0} "[llength $loaded] loaded nets have no parasitics, from [lindex $loaded 0]"
set nets [llength [get_nets *]]
puts "parasitics $corner: [expr {$nets - $unannotated}] of $nets nets annotated, $on_pads ports on their pads'\
  pins and [expr {$unannotated - $on_pads}] unloaded driver pins without parasitics"

# Sign-off times recovery, removal and clock gating checks besides setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "timing %s %s: worst setup slack %.4f ns, worst hold slack %.4f ns" $mode $corner $setup $hold]
set handle [open $results w]
puts $handle [format "setup %.6f\nhold %.6f" $setup $hold]

# Output pads
# The pad cell's own delay and its edge at the pad come from the timing graph without derate. The
# paths to the pads, from the clock pin of the register that launches them, go to a JSON report.
if {$mode eq "func"} {
  foreach port [all_outputs] {
    set pad [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets [get_full_name $port]]] \
      -filter "ref_name =~ sg13g2_IOPadOut*"]
    require {[llength $pad] == 1} "output [get_full_name $port] has no output pad of its own"
    set from [get_pins -of_objects $pad -filter "direction == input"]
    set to [get_pins -of_objects $pad -filter "direction == output"]
    set arc [get_timing_edges -from $from -to $to]
    require {[llength $arc] == 1} "no timing arc through [get_full_name $pad]"
    puts $handle [join [list pad [get_full_name $port] [get_full_name $pad] [get_property $pad ref_name] \
      [get_property $arc delay_max_rise] [get_property $arc delay_max_fall] \
      [get_property $to slew_max_rise] [get_property $to slew_max_fall]] "\t"]
  }
  report_checks -to [all_outputs] -path_delay min_max -format json -group_path_count 1000 \
    -endpoint_path_count 1 > [file rootname $results].json
}
close $handle
