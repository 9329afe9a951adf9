# ============================================================================
# finish.tcl  Fill, supply check, extraction and final files
# ============================================================================

source flow/common.tcl

load_stage eco
set ::clock_tree_built 1
load_rc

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
read_constraints_on_wires final
# Port loads set by the SDC are timed right once the extraction is read again.
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef.$corner
}
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc
save_stage finish
report_stage final
