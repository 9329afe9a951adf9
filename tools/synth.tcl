# ============================================================================
# synth.tcl  Block synthesis at the slow corner
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, since the first library sets the units.
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}

# The technology LEF gives wire estimates from the layers, in place of the
# library's wire load model, which more than doubles a block of this size.
read_lef -tech $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS)

set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Registers and structure
# ----------------------------------------------------------------------------
# Registers keep their source names and polarity, so that sign-off's checks
# and the equivalence checker pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders, so every cell carries its unit's path for the
# placement regions.
set_keep_hierarchy $::env(SYNTH_KEEP)

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
read_rtl -top $::env(TOP) -parameter LANES=$::env(LANES) {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
set out $::env(SYNTH_OUT)
synthesize -stages $out/stages
report_cell_usage
report_design_area
report_checks -path_count 10 -format end
report_wns
write_netlist -flat -paths $out/synth.v
