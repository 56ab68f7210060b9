# Occupancy imager and rearrangement assigner at assignment size 64, sign-off configuration

include = ["signoff/ora_top-n64.limits.toml", "signoff/ora_top.common.toml"]
design = "design-n64.json"
patience = 3

# The derivative's own netlist and layout, after its route repair
[vars]
layout = "build/n64/repaired"
netlist = "build/n64/synth/ora_top.synth.v"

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
