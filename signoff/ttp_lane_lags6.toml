include = "signoff/ttp_lane_lags6.limits.toml"
design = "designs/ttp_lane_lags6.json"

# The six-lag derivative of the partition: the same modules, instances, clocks, modes and ports as
# signoff/ttp_lane.toml, built from the lane package with LAGS = 6 in its own build root, at 133 MHz alone.

[files]
synth = "build/lags6/lane/synth/ttp_lane.v"
def = "build/lags6/lane/final/ttp_lane.def"
gds = "build/lags6/lane/final/ttp_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttp_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttp_lane.shift.sdc"]

# Partition boundary budgets: the top's half of each path is its own, so the
# partition keeps 4.0 ns inside for the unregistered step, credit and reset,
# and gives the top 2.5 ns on the ports registered at both ends.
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
input_ns = [0.0, 3.268]
output_ns = [0.0, 3.268]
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
