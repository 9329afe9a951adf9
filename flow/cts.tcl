# ============================================================================
# cts.tcl  Clock tree from clk at the south centre, then timing repair
# ============================================================================

source flow/common.tcl

load_stage place
load_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds for clock nets too, so clusters stay at 8.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER) \
    -max_sink_slew $::env(CTS_SINK_SLEW) \
    -max_skew $::env(CTS_MAX_SKEW)
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_shift_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.rpt
report_stage cts
run_hook post_cts
save_stage cts
