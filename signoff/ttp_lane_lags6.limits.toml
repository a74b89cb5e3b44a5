# Lane partition ttp_lane of the six-lag derivative (LAGS = 6, the specification's planned value), hardened
# once and placed four times in ttp_top, with every limit of the four-lag design but the outline.
kind = "block"
kit = "ihp-sg13g2"

# Twice the estimate of 16,000 cells, which was made for six lags, since synthesis settings alone move
# the count by half.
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

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518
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

# Outline of the derivative: the four-lag partition's 238,936 um2 of SRAMs and 317,095 um2 of placed
# standard cells, with the 78,123 um2 that synthesis adds at six lags, make 647,000 to 652,000 um2 once
# placed (the flow's core sizing from the netlist, or the four-lag growth of 1.23 from synthesis). 52% of a
# core 2,030.4 um wide fits that in 162 to 164 rows. The bound allows 165 rows, 2,040 x 631.26 um; the
# floorplan check holds the partition to 52% within one row.
[[goal]]
figure = "die_area_um2"
max = 1288000
