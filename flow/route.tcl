# ============================================================================
# route.tcl  Antennas and detailed route on the kept global routes
# ============================================================================

source flow/common.tcl

load_stage global_route
set ::clock_tree_built 1
load_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

estimate_parasitics -global_routing
read_constraints_on_wires route
estimate_parasitics -global_routing
report_stage global_route

# ----------------------------------------------------------------------------
# Antennas and detailed route
# ----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
detailed_route -output_drc $build/reports/route_drc.rpt

# Antennas that detailed routing left: diodes, since a bridge above
# TopMetal1 is not allowed, then the router again on what they touched
set round 0
while {[check_antennas] > 0 && $round < 3} {
    repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
    detailed_placement
    detailed_route -output_drc $build/reports/route_drc.rpt
    incr round
}
check_antennas -report_file $build/reports/antenna.rpt

save_stage route
