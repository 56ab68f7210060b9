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

# Outline fixed before the first route: 2,326.00 x 1,661.38 um die, 1.4:1, for 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3864370

[power]
mode = "func"
workload = "test=workload"
