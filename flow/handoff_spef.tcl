# Hand-off parasitics of the slow and fast corners

# The database is built afresh from the DEF and the kit's LEFs, as sign-off builds its own. The
# flow's database holds the estimate resistances of the flow platform on the cut layers (2 ohm a
# via where the kit's LEF gives 20), which extraction would take.
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $out/$design.nominal.spef
write_spef $nominal

# Corners
# The kit's rules are nominal only. Each corner scales every capacitance by its factor through
# the SPEF's capacitance unit and keeps the resistances, as sign-off does for max and min RC.
set handle [open $nominal]
set text [read $handle]
close $handle
foreach setting $::env(HANDOFF_RC_SCALE) {
  lassign [split $setting =] corner factor
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" scaled]} {
    error "$nominal has no capacitance unit of 1 PF"
  }
  set handle [open $out/${design}_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
  puts "parasitics $corner: capacitance x $factor in $out/${design}_$corner.spef"
}
file delete $nominal
