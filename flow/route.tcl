source flow/load.tcl
source flow/antenna.tcl

load_database 4_cts.odb
set_dont_use $::env(REPAIR_DONT_USE)
set ::clock_tree_built 1
read_constraints

# Global-route estimates take the resistance and capacitance per layer that
# sign-off's extraction gives. The platform's figures put a tenth of the via
# resistance, half the Metal5 capacitance and up to six times the Metal2
# resistance on each net.
source flow/layer_rc.tcl
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)

# Signals use Metal2 to Metal5, and the clock nets keep to the layers on
# which the tree was estimated. Metal2 and Metal3 give up more capacity than
# Metal4 and Metal5, which pushes long wires up and leaves the detailed
# router room at the pins.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# trunk and spines at double width and spacing
create_ndr -name clock_trunk -width "*2" -spacing "*2"
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clock_(root|spine_\d+)$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# global route, which stops on any overflow
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# timing repair at both corners on global route parasitics; the moved and
# new cells are routed again incrementally
estimate_parasitics -global_routing
puts "global route, before timing repair:"
report_tns
report_wns
report_worst_slack -min
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Repair runs outside the incremental mode, as in the stock flow: started
# inside it, the router stopped with an edge usage of 65535 (GRT-0228).
# Rebuffer chains are kept here, because removing them on global-route
# parasitics stopped the router (GRT-0703) and, where it ran, cost 0.14 ns.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes 10000
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
report_chains "global route"

# sizing for timing can leave a driver too weak for its net
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

# diodes beside the SRAM pins and the gates behind SRAM outputs
global_route -start_incremental
macro_diodes
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_macro_diodes.rpt
check_placement -verbose

# Antennas get diodes only. With jumpers as well, the Metal5 trunk and spines
# came out of detailed routing open.
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose

# timing on global route parasitics
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_clock_skew -setup
write_db $::env(FLOW_DIR)/5_1_grt.odb
write_def $::env(FLOW_DIR)/5_1_grt.def
write_guides $::env(FLOW_DIR)/5_1_grt.guide
