# ============================================================================
# eco_views.tcl  Liberty model of a layout at one corner and mode
# ============================================================================

set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------
# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold at the top level.
define_corners $corner
foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set mode_sdc {
    func   constraints/pde_func.sdc
    shift  constraints/pde_eco_shift.sdc
}
if {![dict exists $mode_sdc $mode]} {
    error "VIEW_MODE is '$mode', not one of [dict keys $mode_sdc]"
}

# The model would count a port's driving cell into every arc, so the mode's
# constraints are read with set_driving_cell turned off.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell

# ----------------------------------------------------------------------------
# Parasitics and model
# ----------------------------------------------------------------------------
read_spef $::env(VIEW_SPEF)

# The functional model keeps the library name of the first release, so that
# the SoC can take it in place of the old one.
if {$mode eq "func"} {
    set library $::env(TOP)_$corner
} else {
    set library $::env(TOP)_${mode}_$corner
}
file mkdir [file dirname $::env(VIEW_OUT)]
write_timing_model -corner $corner -library_name $library $::env(VIEW_OUT)
