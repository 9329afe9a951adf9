# ============================================================================
# post_place.tcl  Failing paths by cause after placement
# ============================================================================

# Tells for each late register whether logic, wire or skew is at fault
report_failing_paths > $::build/reports/place_failing_paths.rpt
