include = "signoff/ttp_lane_160.limits.toml"
design = "designs/ttp_lane_160.json"

# The 160 MHz grade of the partition: the same layout, netlist and views as the 133 MHz grade
# (signoff/ttp_lane.toml), judged with the core clock at 6.25 ns. The constraints take the period and
# this grade's split of the step and reset paths from the variables of each mode.

[files]
synth = "build/lane/synth/ttp_lane.v"
def = "build/lane/final/ttp_lane.def"
gds = "build/lane/final/ttp_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttp_lane.func.sdc"]
vars = { CORE_PERIOD_NS = "6.25", STEP_BUDGET_NS = "2.7" }

[[mode]]
name = "shift"
sdc = ["constraints/ttp_lane.shift.sdc"]

# Partition boundary budgets at 6.25 ns: of the 6.0 ns after the uncertainty, the partition keeps 3.3 ns
# inside for the unregistered step, credit and reset and gives the top 2.7 ns, and the top keeps 2.5 ns
# on the ports registered at both ends.
[[timing.port]]
name = ["lane_data*"]
modes = ["func"]
input_ns = [0.6, 4.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["adv_ready", "adv_step", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_*", "ctl_run", "adv_member", "adv_frame", "adv_reset", "fit_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.read_gray", "u_capture.write_gray", "u_capture.drop_gray"]
reason = "Gray-coded read, write and lost-word pointers, each bit into a two-stage synchronizer; each moves one count a cycle, so one bit changes at a time, and a reset clears them only while the far side ignores them, holds its synchronizer in reset or is cleared by the same reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_capture.core_released", "u_capture.write_live"]
reason = "reset state of one side told to the other: the core's release held on core_clk, the lane write side's live flag"


# Partition bench: the register port across short and full core resets, and the elastic buffer across both
[[extra_bench]]
top = "ttp_lane_tb"
files = ["tests/ttp_lane_tb.sv"]
plusargs = ["+test=access", "+test=reset", "+test=template", "+test=history", "+test=buffer", "+test=window"]
