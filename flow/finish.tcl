source flow/load.tcl
source flow/antenna.tcl

load_database 5_3_eco.odb
set ::clock_tree_built 1
read_constraints
check_macro_diodes

# Database, DEF and netlist are written before extraction, which drops the
# detailed router's patches from the database.
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getName] in $::env(FILL_CELLS)} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLOW_DIR)/6_final.v

# parasitics from the routed wires, for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_DIR)/6_final.spef
}

# reports
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
report_design_area
report_tns
report_wns
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 10 -format end > $reports/final_setup.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/final_hold.rpt
report_checks -path_delay min -fields {fanout cap slew} -digits 3 >> $reports/final_hold.rpt
report_checks -path_delay max -to [get_pins gen_lane*u_macro/A_DIN*] -group_path_count 8 -endpoint_path_count 1 \
  -format end > $reports/final_accumulate_loop.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_cell_usage
