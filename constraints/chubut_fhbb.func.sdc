# clocks
create_clock -name core_clk -period 6.944 [get_ports core_clk]
create_clock -name cfg_clk -period 25.0 [get_ports cfg_clk]
set core_period [get_property [get_clocks core_clk] period]
set cfg_period [get_property [get_clocks cfg_clk] period]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# design-wide transition limit, a fifth of the functional core_clk period
set_max_transition 1.39 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# adc samples
set adc_inputs [get_ports adc_*]
set_input_delay {*}$core_edge -max 2.8 $adc_inputs
set_input_delay {*}$core_edge -min 0.0 $adc_inputs

# hop command
set hop_outputs [get_ports hop_*]
set_output_delay {*}$core_edge -max 3.1 $hop_outputs
set_output_delay {*}$core_edge -min 0.0 $hop_outputs

# mac stream
set mac_inputs [get_ports m_axis_* -filter "direction == input"]
set mac_outputs [get_ports m_axis_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 3.5 $mac_inputs
set_input_delay {*}$core_edge -min 0.0 $mac_inputs
set_output_delay {*}$core_edge -max 3.5 $mac_outputs
set_output_delay {*}$core_edge -min 0.0 $mac_outputs

# register port
set reg_inputs [get_ports reg_* -filter "direction == input"]
set reg_outputs [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$cfg_edge -max 10.0 $reg_inputs
set_input_delay {*}$cfg_edge -min 0.0 $reg_inputs
set_output_delay {*}$cfg_edge -max 10.0 $reg_outputs
set_output_delay {*}$cfg_edge -min 0.0 $reg_outputs

# scan ports
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set cfg_scan_in [get_ports {scan_in[8]}]
set cfg_scan_out [get_ports {scan_out[8]}]
set test_inputs [get_ports {scan_en scan_mode}]

set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$cfg_edge -max [expr {0.25 * $cfg_period}] $cfg_scan_in
set_input_delay {*}$cfg_edge -min 0.0 $cfg_scan_in
set_output_delay {*}$cfg_edge -max [expr {0.25 * $cfg_period}] $cfg_scan_out
set_output_delay {*}$cfg_edge -min 0.0 $cfg_scan_out

set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs

# Sign-off holds scan_en and scan_mode low in functional mode, which keeps
# the clock gates and reset synchronizers out of test. The flow leaves scan_en
# free, so that the shift paths between scan flops get hold repair. Its setup
# is false here because it is static in functional operation, and so is its
# hold into the cfg_clk registers, whose delay is given against core_clk.
# Sign-off times both in the scan_shift mode, where scan_en is free and has
# its budget. The flow leaves scan_mode free as well, because repair_design
# skips a constant net: held at 0, its 180 loads stayed on one buf_4 at
# 5.3 ns of slew. Its paths are bounded to one core_clk period, as a static
# input into both domains, which leaves the clock gates' test enables
# constrained.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks cfg_clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_mode]
  set_false_path -hold -from [get_ports scan_mode]
}

# resets
set core_reset [get_ports core_rst_n]
set cfg_reset [get_ports cfg_rst_n]

# the reset ports are asynchronous and reach their reset_sync, which takes
# care of release. core_rst_n also clears the cfg copy of the core-ready flag,
# whose input stays low until the core has left reset. Each port path is
# bounded to one period of its domain with no hold check.
set_max_delay $core_period -ignore_clock_latency -from $core_reset
set_false_path -hold -from $core_reset
set_max_delay $cfg_period -ignore_clock_latency -from $cfg_reset
set_false_path -hold -from $cfg_reset

# register port crossing
set core_request_sync [get_pins u_reg_file.u_req_sync.stage1_q*/D]
set cfg_acknowledge_sync [get_pins u_reg_port.u_ack_sync.stage1_q*/D]
set cfg_ready_sync [get_pins u_reg_port.u_ready_sync.stage1_q*/D]
set cfg_request [get_fanin -to $core_request_sync -startpoints_only -only_cells -flat]
set core_acknowledge [get_fanin -to $cfg_acknowledge_sync -startpoints_only -only_cells -flat]
set core_ready [get_fanin -to $cfg_ready_sync -startpoints_only -only_cells -flat]
set cfg_held [get_cells {u_reg_port.req_we* u_reg_port.req_addr* u_reg_port.req_wdata*}]
set core_held [get_cells u_reg_file.rdata_q*]

# the request, acknowledge and core-ready flag each enter a sync_2ff, so they
# are bounded to one core_clk period with no hold check.
set_max_delay $core_period -ignore_clock_latency -from $cfg_request -to $core_request_sync
set_false_path -hold -from $cfg_request -to $core_request_sync
set_max_delay $core_period -ignore_clock_latency -from $core_acknowledge -to $cfg_acknowledge_sync
set_false_path -hold -from $core_acknowledge -to $cfg_acknowledge_sync
set_max_delay $core_period -ignore_clock_latency -from $core_ready -to $cfg_ready_sync
set_false_path -hold -from $core_ready -to $cfg_ready_sync

# the held request fields take no reset and load only when a request starts,
# so they are stable from before the request rises until the acknowledge
# falls. The read data is stable for two cfg_clk cycles before the
# synchronized acknowledge loads it, unless a core reset clears it, and then
# the cleared ready flag makes the cfg side drop the read. One core_clk period
# bounds both with no hold check.
set_max_delay $core_period -ignore_clock_latency -from $cfg_held -to [get_clocks core_clk]
set_false_path -hold -from $cfg_held -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from $core_held -to [get_clocks cfg_clk]
set_false_path -hold -from $core_held -to [get_clocks cfg_clk]
