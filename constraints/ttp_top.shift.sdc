# Top, scan shift

# Clocks: the 25 MHz test clock on every root
create_clock -name core_clk -period 40.0 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 40.0 [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift mode: scan enable and the test reset bypass are on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The reset pins stay high while the chains shift (Integration notes, Scan). Held so here, the core
# reset's pin, 10 ns late, is no crossing into the lane-side synchronizer, which the 6 ns bound of a
# crossing could never meet.
set_case_analysis 1 [get_ports {core_rst_n lane_rst_n*}]

# Drivers and loads
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port budgets count from the mean clock arrival at the registers.
if {[info commands at_mean_arrival] eq ""} {
  source [file join $::env(SIGNOFF_HOME) sdc.tcl]
}
set core [at_mean_arrival core_clk]

# Core side
set core_in [get_ports {core_rst_n reg_req reg_write reg_addr* reg_wdata* rmt_valid rmt_data* scan_en test_mode scan_in[0] scan_in[1] scan_in[3] scan_in[4]
  scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[12] scan_in[13]}]
set core_out [get_ports {reg_ack reg_rdata* rmt_ready steer_word* steer_valid scan_out[0] scan_out[1] scan_out[3] scan_out[4]
  scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -min 0.0 $core_in
set_input_delay {*}$core -max 10.0 $core_in
set_output_delay {*}$core -min 0.0 $core_out
set_output_delay {*}$core -max 10.0 $core_out

# Lane sides
foreach lane {0 1 2 3} {
  set chain [expr {3 * $lane + 2}]
  set clock [at_mean_arrival lane_clk$lane]
  set_input_delay {*}$clock -min 0.0 [get_ports [list lane_rst_n$lane lane_data$lane* scan_in\[$chain\]]]
  set_input_delay {*}$clock -max 10.0 [get_ports [list lane_rst_n$lane lane_data$lane* scan_in\[$chain\]]]
  set_output_delay {*}$clock -min 0.0 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$clock -max 10.0 [get_ports scan_out\[$chain\]]
}

# The synchronized core reset into each partition's lane-side synchronizer is the only path from the
# core clock to a lane clock, and with the reset pins held it is constant in shift, so no crossing
# needs a bound here.
