source flow/load.tcl

load_netlist $::env(FLOW_DIR)/1_synth.v
read_constraints

# abc buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# scan flops
set_dft_config -max_chains [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_CFG)}] -clock_mixing no_mix
scan_replace
report_dft_config

check_constraints 1
report_design_area
write_db $::env(FLOW_DIR)/2_1_scan_replace.odb
