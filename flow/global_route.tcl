# ============================================================================
# global_route.tcl  Global route and setup repair passes on the routes
# ============================================================================

source flow/common.tcl

load_stage cts
set ::clock_tree_built 1
load_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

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
estimate_parasitics -global_routing
read_constraints_on_wires global_route
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Setup repair passes
# ----------------------------------------------------------------------------
# Each pass repairs setup, then hold in both modes, on the global-route
# estimates, and routes the changed nets again. A repaired path can come out
# worse once its nets are routed and the hold cells stand, so the passes stop
# at the first that does not gain on the best, and the best pass's database
# is the stage's.
set best [sta::worst_slack -max]
set best_pass 0
write_db $build/global_route_pass0.odb
puts [format "global route: pass 0, setup %.3f, %d cells" $best [llength [$block getInsts]]]
for {set pass 1} {$pass <= $::env(ROUTE_REPAIR_PASSES)} {incr pass} {
    set cells [llength [$block getInsts]]
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    repair_shift_hold $::env(HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set slack [sta::worst_slack -max]
    puts [format "global route: pass %d, setup %.3f, %+d cells" $pass $slack [expr {[llength [$block getInsts]] - $cells}]]
    if {$slack < $best + $::env(ROUTE_REPAIR_GAIN)} break
    set best $slack
    set best_pass $pass
    write_db $build/global_route_pass$pass.odb
}
puts [format "global route: pass %d kept, setup %.3f" $best_pass $best]
file copy -force $build/global_route_pass$best_pass.odb $build/global_route.odb
for {set pass 0} {$pass <= $::env(ROUTE_REPAIR_PASSES)} {incr pass} {
    file delete $build/global_route_pass$pass.odb
}
