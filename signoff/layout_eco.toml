# Release 1.0.1, the ECO on release 1.0's finished database
[files]
synth = "build/flow/synth/prehnite.v"
def = "build/eco/final/prehnite.def"
gds = "build/eco/gds/prehnite.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/prehnite.sdc", "constraints/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/prehnite.sdc", "constraints/eco/shift.sdc"]

# Only the six hold cells behind the MOSI pad go, and fill takes their sites.
[frozen]
start = "build/flow/final/prehnite.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["hold11848", "hold11849", "hold11858", "hold11859", "hold14337", "hold14351"]
reason = "the ECO removes the hold cells behind the MOSI pad, which the MOSI constraint against the falling SCLK edge makes needless"

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
