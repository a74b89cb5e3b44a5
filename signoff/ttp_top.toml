include = "signoff/ttp_top.limits.toml"
design = "designs/ttp_top.json"

# Release 1.3 is release 1.2's layout changed in the metal layers alone by a patch of spare cells
# (flow/eco/ttp_top.patch), so equivalence takes the synthesis of the new RTL.
[files]
synth = "build/top/resynth/ttp_top.v"
def = "build/top/eco/ttp_top.def"
gds = "build/top/eco/ttp_top.gds"

[frozen]
start = "build/top/final/ttp_top.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "The patch may change wires and vias from Via1 to Metal4 only, and uses spare gates, no register."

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
lef = "build/lane/views/ttp_lane.lef"
gds = "build/lane/eco/ttp_lane.gds"
lib = { slow = "build/lane/eco/views/ttp_lane_slow.lib", fast = "build/lane/eco/views/ttp_lane_fast.lib", typical = "build/lane/eco/views/ttp_lane_typ.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
