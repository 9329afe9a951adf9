# ============================================================================
# views.tcl  Abstract, Liberty at one corner and mode, netlist, SPEF, SDC
# ============================================================================

set_thread_count $::env(THREADS)
set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $build/views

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
read_db $build/finish.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set mode_sdc {
    func   constraints/pde_func.sdc
    shift  constraints/pde_shift.sdc
}
if {![dict exists $mode_sdc $mode]} {
    error "VIEW_MODE is '$mode', not one of [dict keys $mode_sdc]"
}

# The model counts a port's driving cell into every arc, so the constraints
# are read without drivers.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell

# ----------------------------------------------------------------------------
# Model and the views of the layout
# ----------------------------------------------------------------------------
read_spef $build/final.spef.$corner
if {$mode eq "func"} {
    set library $::env(TOP)_$corner
} else {
    set library $::env(TOP)_${mode}_$corner
}
write_timing_model -corner $corner -library_name $library $views/$library.lib

if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
    write_verilog $views/$::env(TOP).v
    write_sdc -no_timestamp $views/$::env(TOP).sdc
    file copy -force $build/final.spef $views/$::env(TOP).spef
}
