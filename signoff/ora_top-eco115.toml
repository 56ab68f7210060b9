# Occupancy imager and rearrangement assigner, sign-off configuration of the 115 MHz timing ECO

include = "signoff/ora_top.limits.toml"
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

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"
