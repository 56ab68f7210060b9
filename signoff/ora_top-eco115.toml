# Occupancy imager and rearrangement assigner, sign-off configuration of the 115 MHz timing ECO

include = ["signoff/ora_top.limits.toml", "signoff/ora_top.common.toml"]
design = "design.json"
patience = 3

[vars]
base = "build/flow/final"
layout = "build/eco/final"
netlist = "build/flow/synth/ora_top.synth.v"

[files]
synth = "$netlist"
def = "$layout/ora_top.def"
gds = "$layout/ora_top.gds"

# Core clock at 115 MHz, the ECO's own target
# The locked clk_core entry matches first and binds, so a second, tighter entry would never be read; the faster
# period is held as a goal on the figure instead. The locked setup uncertainty of 0.2727 ns stays.
[[goal]]
figure = "period_clk_core_ns"
max = 8.6957

[frozen]
start = "$base/ora_top.def"
keep = ["logic", "ports", "pins", "outline", "clock_tree"]
reason = "timing ECO by sizing, buffering and cell moves on the routed 110 MHz database"

[[mode]]
name = "func"
sdc = ["constraints/ora_top.func.sdc"]
vars = { core_period = "8.6957" }

[[mode]]
name = "shift"
sdc = ["constraints/ora_top.shift.sdc"]

# Workload at the ECO's core period
[power]
mode = "func"
workload = "test=workload +period_ns=8.6957"
