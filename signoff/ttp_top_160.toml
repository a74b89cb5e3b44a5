include = "signoff/ttp_top_160.limits.toml"
design = "designs/ttp_top_160.json"

# The 160 MHz grade of the top: the same layout, netlist and views as the 133 MHz grade
# (signoff/ttp_top.toml), judged with the core clock at 6.25 ns, which the constraints take from the
# variable of the functional mode. The partition's run is that of its own 160 MHz grade.

[files]
synth = "build/top/synth/ttp_top.v"
def = "build/top/final/ttp_top.def"
gds = "build/top/final/ttp_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttp_top.func.sdc"]
vars = { CORE_PERIOD_NS = "6.25" }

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
lef = "build/lane/views/ttp_lane.lef"
report = "build/signoff/ttp_lane_160/report.json"
gds = "build/lane/final/ttp_lane.gds"
lib = { slow = "build/lane/views/ttp_lane_slow.lib", fast = "build/lane/views/ttp_lane_fast.lib", typical = "build/lane/views/ttp_lane_typ.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
