# ============================================================================
# check_flow.tcl  Constraint, placement, supply and routing facts of a stage
# ============================================================================

source flow/common.tcl

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
load_stage $stage
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Extraction and constraints
# ----------------------------------------------------------------------------
# The wires are extracted and scaled for each corner as in the flow and at
# sign-off, and loaded before the SDC, which picks its port budgets'
# reference on them, and again after it. The shift mode reads the functional
# run's extraction. The reader's warnings about names that match nothing are
# counted from the log.
load_rc
set spef [file join $::env(CHECK_DIR) check_flow.spef]
if {$mode eq "func"} {
    extract_for_timing $spef
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef.$corner
    }
}
puts "CHECK begin sdc"
read_constraints_on_wires "flow check, $mode mode"
puts "CHECK end sdc"
foreach corner {slow fast} {
    read_spef -corner $corner $spef.$corner
}

puts "CHECK begin setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "CHECK end setup"

# ----------------------------------------------------------------------------
# Slack with extracted parasitics
# ----------------------------------------------------------------------------
puts "CHECK setup_slack_ns [format %.3f [sta::worst_slack -max]]"
puts "CHECK hold_slack_ns [format %.3f [sta::worst_slack -min]]"
if {$mode ne "func"} {
    exit
}

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------
set placement_errors 0
if {[catch {check_placement} message]} {
    puts "CHECK placement error: $message"
    set placement_errors 1
}
puts "CHECK placement_errors $placement_errors"

set supply_errors 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "CHECK supply $net: $message"
        incr supply_errors
    }
}
puts "CHECK supply_errors $supply_errors"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# A signal net with two or more pins and no wire is unrouted.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "CHECK unrouted [$net getName]"
        }
    }
}
puts "CHECK unrouted_nets $unrouted"

# The router's own rule check of the layout as it stands, fill cells and the
# repair stage's kept round included, writes the report that the gate counts.
set ::router_report [file join $::env(CHECK_DIR) router_drc.rpt]
file delete -force $::router_report
run_hook router_check
