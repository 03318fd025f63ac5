# Figurine-CSE, one flat level
include = "signoff/cse.limits.toml"
design = "design.json"

[files]
synth = "build/cse/synth/cse_top.v"
def = "build/cse/final/cse_top.def"
gds = "build/cse/final/cse_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"
