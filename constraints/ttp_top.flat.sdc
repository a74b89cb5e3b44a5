# Flat timing of the top with its partitions: the partitions' own crossing bounds

# The partition's views hide its clock crossings, so the top's constraints of either mode have none.
# Read flat, each lane clock meets the core clock at the partition's Gray pointer, drop count and reset
# flag synchronizers. They get the bound that the partition's own constraints give them: 6 ns from
# launch to the first stage, and no hold check between unrelated clocks.
foreach lane {0 1 2 3} {
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}
