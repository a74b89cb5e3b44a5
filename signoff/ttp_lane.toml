include = "signoff/ttp_lane.limits.toml"
design = "designs/ttp_lane.json"

[files]
synth = "build/lane/synth/ttp_lane.v"
def = "build/lane/final/ttp_lane.def"
gds = "build/lane/final/ttp_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttp_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttp_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
