# Hand-off views of the finished chip, one corner and mode a session

# With two corners loaded the timing model of one of them takes delays of the other, so each
# session reads the libraries of its own corner alone.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN)
define_corners $corner
foreach lib $::env(LIB_[string toupper $corner]) {
  read_liberty -corner $corner $lib
}
read_db $::env(FINAL_ODB)

# Constraints of the mode as sign-off reads them, on the built clock tree
set query [list $::env(PYTHON) flow/mode_constraints.py $::env(CONFIG) --mode $mode]
set listing [exec {*}$query]
foreach line [split $listing "\n"] {
  lassign $line kind name value
  if {$kind eq "var"} {
    set ::$name $value
    set ::env($name) $value
  }
}
foreach line [split $listing "\n"] {
  lassign $line kind name
  if {$kind eq "sdc"} {
    read_sdc $name
  }
}
set_propagated_clock [all_clocks]
if {$corner eq "slow"} {
  write_sdc $out/$design.$mode.sdc
  puts [exec {*}$query --audit $out/$design.$mode.sdc]
}
if {$mode ne "func"} {
  exit
}

# Timing model
# The model is nominal for its corner, and on-chip variation is left to its user. It carries the
# board's loads and drivers of the constraints at its ports.
unset_timing_derate
read_spef $out/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $out/$design.lef
}
