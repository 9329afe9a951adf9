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
# The register file's read cells and the microcode ROM, the logic in front of
# the fetched word, are dense tangles of small cells with many pins, so each
# keeps empty sites beside it. Packed at the engine's density, the ROM came
# out at about 80% in a corner and left the router's violations there.
# Routability-driven placement also swells cells where the global routes
# crowd.
set padded [get_cells $::env(PADDED_CELLS)]
foreach register $::env(PADDED_CONES) {
    set inputs [get_pins -of_objects [get_cells $register] -filter "direction == input"]
    lappend padded {*}[get_fanin -to $inputs -only_cells -trace_arcs all]
}
set_placement_padding -instances $padded -left $::env(PADDING_SITES) -right $::env(PADDING_SITES)
set placement_options [list -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)]
if {$::env(PLACE_ROUTABILITY)} {
    lappend placement_options -routability_driven
}

# scan_en is left alone here: its tree is built once the flops have places.
set_dont_touch [get_nets scan_en]
global_placement {*}$placement_options

# ----------------------------------------------------------------------------
# Scan chains and scan_en tree by location
# ----------------------------------------------------------------------------
stitch_scan_chains $block $::env(SCAN_CHAINS) [expr {round(20 * $dbu)}]
unset_dont_touch [get_nets scan_en]
buffer_scan_enable $block $::env(SCAN_FANOUT)
global_placement -incremental {*}$placement_options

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
