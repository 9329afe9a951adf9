# ============================================================================
# place.tcl  Global placement, scan stitching, repair, detailed placement
# ============================================================================

source flow/common.tcl
source flow/scan.tcl

load_stage floorplan
load_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# scan_en is left alone here: its tree is built once the flops have places.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# ----------------------------------------------------------------------------
# Scan chains and scan_en tree by location
# ----------------------------------------------------------------------------
stitch_scan_chains $block $::env(SCAN_CHAINS) [expr {round(20 * $dbu)}]
unset_dont_touch [get_nets scan_en]
buffer_scan_enable $block $::env(SCAN_FANOUT)
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
run_hook post_place
save_stage place
