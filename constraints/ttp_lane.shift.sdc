# Lane partition, scan shift

# Clocks: the 25 MHz test clock on both roots
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name lane_clk -period 40.0 [get_ports lane_clk]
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
set_case_analysis 1 [get_ports {core_rst_n lane_rst_n}]

# Drivers and loads
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port budgets count from the mean clock arrival at the registers.
if {[info commands at_mean_arrival] eq ""} {
  source [file join $::env(SIGNOFF_HOME) sdc.tcl]
}
set core [at_mean_arrival core_clk]
set lane [at_mean_arrival lane_clk]

# Lane side
set lane_in [get_ports {lane_rst_n lane_data* scan_in[2]}]
set_input_delay {*}$lane -min 0.0 $lane_in
set_input_delay {*}$lane -max 10.0 $lane_in
set_output_delay {*}$lane -min 0.0 [get_ports {scan_out[2]}]
set_output_delay {*}$lane -max 10.0 [get_ports {scan_out[2]}]

# Core side
set core_in [get_ports {core_rst_n cfg_req cfg_write cfg_addr* cfg_wdata* ctl_run adv_member adv_step scan_en test_mode scan_in[0] scan_in[1]}]
set core_out [get_ports {cfg_ack cfg_rdata* adv_ready adv_frame adv_reset fit_* scan_out[0] scan_out[1]}]
set_input_delay {*}$core -min 0.0 $core_in
set_input_delay {*}$core -max 10.0 $core_in
set_output_delay {*}$core -min 0.0 $core_out
set_output_delay {*}$core -max 10.0 $core_out

# Lane and core clocks stay unrelated in shift, and no chain crosses between them. Paths between them
# enter two-stage synchronizers, so they keep the functional 6 ns bound and no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
