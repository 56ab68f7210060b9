# Occupancy imager and rearrangement assigner, sign-off configuration

include = ["signoff/ora_top.limits.toml", "signoff/ora_top.common.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/flow/final"
netlist = "build/flow/synth/ora_top.synth.v"

[files]
synth = "$netlist"
def = "$layout/ora_top.def"
gds = "$layout/ora_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ora_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ora_top.shift.sdc"]

[power]
mode = "func"
workload = "test=workload"
