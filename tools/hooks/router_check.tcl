# ============================================================================
# router_check.tcl  Router rule check of the loaded layout
# ============================================================================

# Checks the wires as they stand and routes nothing
detailed_route -check_only -output_drc $::router_report
