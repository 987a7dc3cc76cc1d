source flow/load.tcl

load_database 2_3_pdn.odb
read_constraints
source $::env(FASTROUTE_TCL)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# scan chains
source flow/scan_stitch.tcl

# every switching port gets a buffer. buffer_ports leaves out the inputs
# under case analysis, and insert_buffer crashes on them, so those are
# buffered here by hand.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports || [llength [$net getITerms]] < 2} continue
  set name [$port getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] ${name}_port_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach pin [$net getITerms] {
    $pin connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "port buffer on $name"
}

estimate_parasitics -placement
check_macros
check_constraints
report_design_area
report_worst_slack -max
report_worst_slack -min
write_db $::env(FLOW_DIR)/3_3_place_gp.odb
