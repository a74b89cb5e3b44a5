# Lane partition ttp_lane at the 160 MHz core clock grade: the same partition, hardened once and placed
# four times in ttp_top, with every limit of the 133 MHz grade but the core period.
kind = "block"
kit = "ihp-sg13g2"

# Twice the estimate of 16,000 cells, since synthesis settings alone move the count by half.
cells = 32000

[limits]
# The 3% static drop of each rail is shared: 1.5% inside the partition, 1.5% in the top.
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Gray pointer buses, launch to capture.
max_delay_ns = 6.0

# 160 MHz core clock from the terminal's synthesizer.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

# Scan shift: the 25 MHz test clock at every root.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: 553,536 um2 of cells and SRAMs at 52% of a core 2,030.4 um wide is 139 rows of
# 3.78 um, so the partition is 2,040 x 532.98 um.
[[goal]]
figure = "die_area_um2"
max = 1088000
