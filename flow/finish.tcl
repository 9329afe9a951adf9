# ============================================================================
# finish.tcl  Fill, supply check, extraction and final files
# ============================================================================

source flow/common.tcl

load_stage eco
set ::clock_tree_built 1
load_constraints

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill cells alone: the kit's decap cells break its Metal1 rule (M1.b).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Extraction and sign-off files
# ----------------------------------------------------------------------------
extract_for_timing $build/final.spef
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc
save_stage finish
report_stage final
