# Release 1.0, as the flow builds it
[files]
synth = "build/flow/synth/prehnite.v"
def = "build/flow/final/prehnite.def"
gds = "build/flow/final/prehnite.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/prehnite.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/prehnite.sdc"]
