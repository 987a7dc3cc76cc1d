source flow/load.tcl

load_database 2_2_floorplan.odb
read_constraints

# supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TOP_PITCH) \
  -offset $::env(PDN_TOP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the SRAMs bring their supplies up as upright Metal4 stripes, which the core
# grid does not reach. Metal5 straps across each SRAM join them to TopMetal1.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_MACRO_WIDTH) -pitch $::env(PDN_MACRO_PITCH) \
  -offset $::env(PDN_MACRO_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

check_constraints 1
write_db $::env(FLOW_DIR)/2_3_pdn.odb
