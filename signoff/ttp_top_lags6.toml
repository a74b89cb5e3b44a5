include = "signoff/ttp_top_lags6.limits.toml"
design = "designs/ttp_top_lags6.json"

# The six-lag derivative of the top: the same modules, instances, clocks, modes and ports as
# signoff/ttp_top.toml, built from the lane package with LAGS = 6 in its own build root, at 133 MHz alone.

[files]
synth = "build/lags6/top/synth/ttp_top.v"
def = "build/lags6/top/final/ttp_top.def"
gds = "build/lags6/top/final/ttp_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttp_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "ttp_lane"
lef = "build/lags6/lane/views/ttp_lane.lef"
report = "build/signoff/ttp_lane_lags6/report.json"
gds = "build/lags6/lane/final/ttp_lane.gds"
lib = { slow = "build/lags6/lane/views/ttp_lane_slow.lib", fast = "build/lags6/lane/views/ttp_lane_fast.lib", typical = "build/lags6/lane/views/ttp_lane_typ.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
