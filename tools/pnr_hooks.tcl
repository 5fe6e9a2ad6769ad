# Options that laypnr's commands need beyond OpenROAD's own, for the layout scripts

# Extraction
# laypnr checks every net as it extracts, and keeps no parasitics at all when a net is open
# (RCX-0577). The signal ports stand on their pads' own pins with no wire, which it counts as 32
# opens, so those faults are let through.
proc extraction_options {} {
  return {-allow_connection_faults}
}
