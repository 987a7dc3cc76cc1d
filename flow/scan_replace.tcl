source flow/load.tcl

load_netlist $::env(FLOW_DIR)/1_synth.v
read_constraints

# abc buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Synthesis keeps every net that the RTL marks (* keep *), but may build the
# net's readers from other nodes, which leaves the kept net's driver, or an
# inverter that only drives it, without a load (367 cells in release 1.2).
# They go here, with every cell that only fed them.
eliminate_dead_logic

# scan flops
set_dft_config -max_chains [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_CFG)}] -clock_mixing no_mix
scan_replace
report_dft_config

check_constraints 1
report_design_area
write_db $::env(FLOW_DIR)/2_1_scan_replace.odb
