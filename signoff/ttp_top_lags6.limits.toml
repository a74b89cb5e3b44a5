# Top level ttp_top of the six-lag derivative, holding four ttp_lane partitions built with LAGS = 6, with
# every limit of the four-lag design but the outline.
kind = "block"
kit = "ihp-sg13g2"

# Twice the top's own estimate of 13,000 cells, since synthesis settings alone move the count by half.
cells = 26000

[limits]
# The 3% static drop of each rail is shared: 1.5% in the top, 1.5% inside each partition.
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
# Gray pointer buses, launch to capture; no crossing or asynchronous input is bounded more loosely.
max_delay_ns = 6.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

# Scan shift: the 25 MHz test clock at every root.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Lane words from the digitizer's receivers, timed at the pin.
[[timing.port]]
name = ["lane_data*"]
modes = ["func"]
input_ns = [0.6, 4.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["reg_*", "rmt_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["steer_*"]
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks, resets and test ports in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift at 25 MHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Fit and loop update per frame, in core cycles.
[[goal]]
figure = "bench_max_fit_cycles"
max = 100

# A frame's last sample at the correlator input to the steering word, in core cycles.
[[goal]]
figure = "bench_max_steer_latency_cycles"
max = 120

# Lane pins to correlator input, in core cycles, beyond the programmed deskew.
[[goal]]
figure = "bench_max_lane_latency_cycles"
max = 10

# Samples lost at the lane inputs under sustained traffic of two samples per lane cycle.
[[goal]]
figure = "bench_max_dropped_samples"
max = 0

# Outline of the derivative: four partitions of at most 631.26 um stacked with 20 um channels and the
# four-lag top's margins, and the 440 um logic column beside them, make a die of at most 2,520 x 2,627 um.
[[goal]]
figure = "die_area_um2"
max = 6621000
