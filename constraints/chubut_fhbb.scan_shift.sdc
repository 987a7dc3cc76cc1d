# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set shift_period [get_property [get_clocks core_clk] period]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode forces the clock gates on and bypasses the reset synchronizers.
# scan_en stays free, so its paths to the scan-enable pins are timed against
# its budget below, and both inputs of every scan mux are timed with it.
set_case_analysis 1 [get_ports scan_mode]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# design-wide transition limit, a fifth of the functional core_clk period
set_max_transition 1.39 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]
set outside [expr {0.25 * $shift_period}]

# core_clk ports
set core_inputs [get_ports {adc_* m_axis_tready}]
set core_outputs [get_ports {hop_* m_axis_tdata* m_axis_tvalid m_axis_tlast}]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max $outside $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $outside $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# cfg_clk ports
set cfg_inputs [get_ports {reg_* scan_in[8]} -filter "direction == input"]
set cfg_outputs [get_ports {reg_* scan_out[8]} -filter "direction == output"]
set_input_delay {*}$cfg_edge -max $outside $cfg_inputs
set_input_delay {*}$cfg_edge -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_edge -max $outside $cfg_outputs
set_output_delay {*}$cfg_edge -min 0.0 $cfg_outputs

# test inputs
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -max $outside $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs

# resets
set resets [get_ports {core_rst_n cfg_rst_n}]

# with the synchronizers bypassed the reset ports reach every flop. They are
# asynchronous, so they are bounded to the shift period less the tester's
# share, with no hold check.
set_max_delay [expr {$shift_period - $outside}] -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# register port crossing
set core_request_sync [get_pins u_reg_file.u_req_sync.stage1_q*/D]
set cfg_acknowledge_sync [get_pins u_reg_port.u_ack_sync.stage1_q*/D]
set cfg_ready_sync [get_pins u_reg_port.u_ready_sync.stage1_q*/D]
set cfg_request [get_fanin -to $core_request_sync -startpoints_only -only_cells -flat]
set core_acknowledge [get_fanin -to $cfg_acknowledge_sync -startpoints_only -only_cells -flat]
set core_ready [get_fanin -to $cfg_ready_sync -startpoints_only -only_cells -flat]
set cfg_held [get_cells {u_reg_port.req_we* u_reg_port.req_addr* u_reg_port.req_wdata*}]
set core_held [get_cells u_reg_file.rdata_q*]

# the register port crossings still reach the data pins while shifting, and
# the trees of the two clock ports are not balanced against each other, so
# these paths are bounded to one shift period with no hold check.
set_max_delay $shift_period -ignore_clock_latency -from $cfg_request -to $core_request_sync
set_false_path -hold -from $cfg_request -to $core_request_sync
set_max_delay $shift_period -ignore_clock_latency -from $core_acknowledge -to $cfg_acknowledge_sync
set_false_path -hold -from $core_acknowledge -to $cfg_acknowledge_sync
set_max_delay $shift_period -ignore_clock_latency -from $core_ready -to $cfg_ready_sync
set_false_path -hold -from $core_ready -to $cfg_ready_sync
set_max_delay $shift_period -ignore_clock_latency -from $cfg_held -to [get_clocks core_clk]
set_false_path -hold -from $cfg_held -to [get_clocks core_clk]
set_max_delay $shift_period -ignore_clock_latency -from $core_held -to [get_clocks cfg_clk]
set_false_path -hold -from $core_held -to [get_clocks cfg_clk]
