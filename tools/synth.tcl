# Synthesis of the chip top and its pad ring, with the settings that flow/flow.mk exports

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries, SRAMs last because the first sets the units
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# The top places the pads by hand, and mapping must never take one for a buffer
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp}

# Register policy
# Registers keep their names and their polarity, so that the sign-off RTL check and the
# equivalence check can pair them one to one. Constant and equal registers stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Unit hierarchy, for the count by unit only
# The layout netlist is flat, because the constraints name flat instances
# (u_core.u_clock_reset.u_trk_clock_mux...). The count build keeps every module that the core
# instantiates directly, so that each cell of its flat netlist carries its unit in its name.
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)} {
  set defined {}
  set core_text ""
  foreach path $::env(SYNTH_FILES) {
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
      lappend defined $name
    }
    set first [string first "module prehnite_core" $text]
    if {$first >= 0} {
      set core_text [string range $text $first [string first "endmodule" $text $first]]
    }
  }
  set units {}
  foreach {match name} [regexp -all -inline -line {^\s*(\w+)\s+(?:#|\w+\s*\()} $core_text] {
    if {$name in $defined && $name ni $units} {
      lappend units $name
    }
  }
  puts "unit modules kept: $units"
  set_keep_hierarchy prehnite_core {*}$units
}

# Design and constraints
# The clock gates that the RTL instantiates stay as cells, and the constraints may source the
# sign-off helpers, hence the second folder.
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat -paths $out/$top.v
