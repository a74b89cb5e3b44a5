# Bad input for the CI gate: clocks alone, so the outputs have no delay, and a port that does not exist
create_clock -name core_clk -period 7.518 [get_ports core_clk]
create_clock -name lane_clk -period 8.0 [get_ports lane_clk]
set_input_delay -clock core_clk 1.0 [get_ports no_such_port]
