source flow/load.tcl

load_database 3_3_place_gp.odb
read_constraints
source $::env(FASTROUTE_TCL)

# slew, capacitance, fanout and long wires
estimate_parasitics -placement
repair_design

# Legalizing moves cells 5.5 um on average and up to 190 um, which costs
# 1.3 ns, so timing is repaired on the legal placement and legalized again.
detailed_placement
estimate_parasitics -placement
puts "before timing repair:"
report_tns
report_wns

# setup repair at the slow corner, with ideal clocks
repair_setup 100

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros 1

# reports
estimate_parasitics -placement
check_constraints
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
report_design_area
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_setup.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/place_hold.rpt
report_checks -path_delay max -to [get_pins gen_lane*u_macro/A_DIN*] -group_path_count 8 -endpoint_path_count 1 \
  -format end > $reports/place_accumulate_loop.rpt
report_checks -path_delay max -to [get_pins gen_lane*u_macro/A_DIN*] -fields {fanout cap slew} -digits 3 \
  >> $reports/place_accumulate_loop.rpt
report_cell_usage

write_db $::env(FLOW_DIR)/3_5_place_dp.odb

save_image -width 2000 $::env(FLOW_DIR)/3_5_place_dp.png
