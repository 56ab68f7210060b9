# Occupancy imager and rearrangement assigner, sign-off configuration

include = "signoff/ora_top.limits.toml"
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
