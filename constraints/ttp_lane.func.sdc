# Lane partition, functional mode

# Clocks. The core period is that of the 133 MHz grade, 7.518 ns, unless the run sets CORE_PERIOD_NS
# (6.25 for the 160 MHz grade); the lane clocks stay at 125 MHz in both grades.
if {[info exists ::env(CORE_PERIOD_NS)]} {set core_period $::env(CORE_PERIOD_NS)} else {set core_period 7.518}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane_clk -period 8.0 [get_ports lane_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode holds scan shift and the test reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port budgets count from the mean clock arrival at the registers.
if {[info commands at_mean_arrival] eq ""} {
  source [file join $::env(SIGNOFF_HOME) sdc.tcl]
}
set core [at_mean_arrival core_clk]
set lane [at_mean_arrival lane_clk]

# Lane pins, timed at the pin as at the top
set_input_delay -clock lane_clk -min 0.6 [get_ports lane_data*]
set_input_delay -clock lane_clk -max 4.0 [get_ports lane_data*]
set_input_delay {*}$lane -min 0.0 [get_ports lane_rst_n]
set_input_delay {*}$lane -max 3.4 [get_ports lane_rst_n]

# Register access, run, membership and the frame result are registered on both sides. The top's end is a
# register and up to about 1 mm of wire, so it gets 2.5 ns and the partition keeps the rest for its own
# wire of up to 2 mm.
set boundary_in [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* ctl_run adv_member}]
set boundary_out [get_ports {cfg_ack cfg_rdata* adv_frame adv_reset fit_*}]
set_input_delay {*}$core -min 0.0 $boundary_in
set_input_delay {*}$core -max 2.5 $boundary_in
set_output_delay {*}$core -min 0.0 $boundary_out
set_output_delay {*}$core -max 2.5 $boundary_out

# Common step and the synchronized core reset are not registered at the partition's end. At 7.518 ns, of
# the 7.27 ns after the uncertainty, 4.0 ns stay inside, where the step runs about 1.8 mm to the SRAM's
# read port and the reset fans out to every core register, and 3.27 ns go to the top's wire and step
# decision. The 160 MHz grade splits its 6.0 ns again (STEP_BUDGET_NS, the top's share).
if {[info exists ::env(STEP_BUDGET_NS)]} {set step_budget $::env(STEP_BUDGET_NS)} else {set step_budget 3.268}
set_output_delay {*}$core -min 0.0 [get_ports adv_ready]
set_output_delay {*}$core -max $step_budget [get_ports adv_ready]
set_input_delay {*}$core -min 0.0 [get_ports {adv_step core_rst_n}]
set_input_delay {*}$core -max $step_budget [get_ports {adv_step core_rst_n}]

# Scan and test ports
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1]}]
set_input_delay {*}$core -max 3.4 [get_ports {scan_en test_mode scan_in[0] scan_in[1]}]
set_input_delay {*}$lane -min 0.0 [get_ports {scan_in[2]}]
set_input_delay {*}$lane -max 3.4 [get_ports {scan_in[2]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -max 3.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$lane -min 0.0 [get_ports {scan_out[2]}]
set_output_delay {*}$lane -max 3.0 [get_ports {scan_out[2]}]

# Lane and core clocks are unrelated. Every path between them enters a two-stage synchronizer (Gray
# pointers, resets), so it is bounded at 6 ns, under one period, to keep a pointer's bits within one
# capture edge of each other. Hold has no meaning between unrelated clocks.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
