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

# Constraints of the mode, on the built clock tree
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $out/$design.$mode.sdc
if {$mode ne "func"} {
  exit
}
# The model is nominal for its corner, and on-chip variation is left to its user.
unset_timing_derate

# Parasitics
# Every signal port stands on its pad's own pin with no wire of its own, which the layout tool's
# extraction counts as an open, and its hook lets those through. The slow session extracts, and
# the fast one reads the same file, since the rules are nominal only.
source $::env(PNR_HOOKS)
set spef $out/$design.spef
if {$corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[extraction_options]
  write_spef $spef
  write_abstract_lef $out/$design.lef
} else {
  read_spef $spef
}

# Timing model, with the board's loads and drivers of the SDC at the ports
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
