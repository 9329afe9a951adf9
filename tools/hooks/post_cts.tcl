# ============================================================================
# post_cts.tcl  Failing paths by cause after the clock tree
# ============================================================================

report_failing_paths > $::build/reports/cts_failing_paths.rpt
