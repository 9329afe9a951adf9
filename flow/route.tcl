# ============================================================================
# route.tcl  Global route, repair on routes, antennas, detailed route
# ============================================================================

source flow/common.tcl

load_stage cts
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Metal2 holds most pins and Metal3 the rows' crossings, so both keep more
# tracks in hand.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_shift_hold $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# The routes of this point, kept for the path-class report
write_db $build/global_route.odb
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
