# Occupancy imager and rearrangement assigner, sign-off configuration of the 130 MHz speed grade

include = ["signoff/ora_top.limits.toml", "signoff/ora_top.common.toml"]
design = "design.json"
patience = 3

# Same netlist as the base; the layout is the grade's own, after its route repair
[vars]
layout = "build/grade130/repaired"
netlist = "build/flow/synth/ora_top.synth.v"

[files]
synth = "$netlist"
def = "$layout/ora_top.def"
gds = "$layout/ora_top.gds"

# Core clock at 130 MHz, the grade's own target
# The locked clk_core entry matches first and binds, so a second, tighter entry would never be read; the faster
# period is held as a goal on the figure instead. The locked setup uncertainty of 0.2727 ns stays.
[[goal]]
figure = "period_clk_core_ns"
max = 7.6923

[[mode]]
name = "func"
sdc = ["constraints/ora_top.func.sdc"]
vars = { core_period = "7.6923" }

[[mode]]
name = "shift"
sdc = ["constraints/ora_top.shift.sdc"]

# Workload at the grade's core period
[power]
mode = "func"
workload = "test=workload +period_ns=7.6923"
