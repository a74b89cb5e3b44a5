# Flow settings of the bad floorplan case: signals allowed up to TopMetal1
export DESIGN_NAME = ttp_lane
export DIE_AREA = 0 0 2040.00 638.82
export CORE_AREA = 4.80 3.78 2035.20 635.04
export ROOT_CLOCK_GATES = u_core_gate.u_cell
export SCAN_CHAINS = 0 core_clk 1 core_clk 2 lane_clk
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
