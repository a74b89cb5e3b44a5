# Top, functional mode

# Clocks. The core period is that of the 133 MHz grade, 7.518 ns, unless the run sets CORE_PERIOD_NS
# (6.25 for the 160 MHz grade); the lane clocks and the port budgets stay as they are in both grades, since
# the logic outside the block does not speed up.
if {[info exists ::env(CORE_PERIOD_NS)]} {set core_period $::env(CORE_PERIOD_NS)} else {set core_period 7.518}
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 8.0 [get_ports lane_clk$lane]
}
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

# Lane pins, timed at the pin against their own clock
foreach lane {0 1 2 3} {
  set_input_delay -clock lane_clk$lane -min 0.6 [get_ports lane_data$lane*]
  set_input_delay -clock lane_clk$lane -max 4.0 [get_ports lane_data$lane*]
}

# Register port and remote stream
set_input_delay {*}$core -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata* rmt_valid rmt_data*}]
set_input_delay {*}$core -max 3.4 [get_ports {reg_req reg_write reg_addr* reg_wdata* rmt_valid rmt_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {reg_ack reg_rdata* rmt_ready}]
set_output_delay {*}$core -max 3.0 [get_ports {reg_ack reg_rdata* rmt_ready}]

# Steering word
set_output_delay {*}$core -min 0.0 [get_ports {steer_word* steer_valid}]
set_output_delay {*}$core -max 3.0 [get_ports {steer_word* steer_valid}]

# Resets, scan and test ports on the core clock
set core_in [get_ports {core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[6] scan_in[7]
  scan_in[9] scan_in[10] scan_in[12] scan_in[13]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[9] scan_out[10]
  scan_out[12] scan_out[13]}]
set_input_delay {*}$core -min 0.0 $core_in
set_input_delay {*}$core -max 3.4 $core_in
set_output_delay {*}$core -min 0.0 $core_out
set_output_delay {*}$core -max 3.0 $core_out

# Resets and scan ports of each lane on its own clock
foreach lane {0 1 2 3} {
  set chain [expr {3 * $lane + 2}]
  set clock [at_mean_arrival lane_clk$lane]
  set_input_delay {*}$clock -min 0.0 [get_ports [list lane_rst_n$lane scan_in\[$chain\]]]
  set_input_delay {*}$clock -max 3.4 [get_ports [list lane_rst_n$lane scan_in\[$chain\]]]
  set_output_delay {*}$clock -min 0.0 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$clock -max 3.0 [get_ports scan_out\[$chain\]]
}
