# ============================================================================
# eco.tcl  Clock balance and last setup and hold repair on the routed layout
# ============================================================================

source flow/common.tcl
source flow/clock_balance.tcl

load_stage route
set ::clock_tree_built 1
load_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
extract_for_timing $build/eco.spef
read_constraints_on_wires eco
# Port loads set by the SDC are timed right once the extraction is read again.
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco.spef.$corner
}

# Centre of a pin or port shape, in database units
proc shape_centre {object} {
    set area [$object getBBox]
    list [expr {([$area xMin] + [$area xMax]) / 2}] [expr {([$area yMin] + [$area yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Balance point
# ----------------------------------------------------------------------------
# The mean is trimmed on the routed layout's extraction, which sign-off's
# reads CLOCK_SIGNOFF_OFFSET off.
set flops [flop_clock_pins]

proc balance_offset {flops} {
    set cost 0.0
    dict for {corner offset} [balance_errors $flops $::env(CLOCK_SIGNOFF_OFFSET)] {
        puts [format "eco: mean flop arrival at %s %+.3f ns from the balance point at sign-off" $corner $offset]
        set cost [expr {max($cost, abs($offset))}]
    }
    return $cost
}

# A delay cell in front of every end that misses the hold margin (for an
# output, after the port's driver)
proc mend_hold {block margin} {
    set added 0
    if {[sta::worst_slack -min] >= $margin} {
        return 0
    }
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL"} {
            lassign [shape_centre $iterm] x y
            set cell [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
                -buffer_name eco_hold -net_name eco_hold_net]
        } else {
            set bterm [$block findBTerm $name]
            foreach other [[$bterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    lassign [shape_centre $other] x y
                }
            }
            set cell [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -net [[$bterm getNet] getName] \
                -buffer_name eco_hold -net_name eco_hold_net]
        }
        place_buffer $block [$block findInst [get_full_name $cell]] $x $y
        incr added
    }
    return $added
}

# Slew and capacitance over their limits, with scan_en free so that its
# tree counts too, as sign-off's electrical check reads it
proc electrical_violations {} {
    unset_case_analysis [get_ports scan_en]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [get_ports scan_en]
    return $count
}

# Violations in a router report
proc router_violations {report} {
    set file [open $report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}

proc shift_hold {} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_en]
    set slack [sta::worst_slack -min]
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
    return $slack
}

# ----------------------------------------------------------------------------
# Rounds on extracted wires
# ----------------------------------------------------------------------------
# Each round times the routed layout on extracted wires, puts a delay cell in
# front of every end that misses hold (for an output, after the port's
# driver), repairs failing setup paths, mends antennas that the router left,
# and routes what changed. Hold is mended by hand because hold repair times
# new and moved nets by its own estimate.
set margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set best ""
# Router report of the layout that each round times: the route stage's for
# the first, the previous round's after that
set drc_report $build/reports/route_drc.rpt
for {set round 1} {$round <= $::env(ECO_ROUNDS) + 1} {incr round} {
    if {$round > 1} {
        extract_for_timing $build/eco.spef
    }
    set setup [sta::worst_slack -max]
    set hold [expr {min([sta::worst_slack -min], [shift_hold])}]
    set antennas [check_antennas -report_file $build/reports/eco_antenna.rpt]
    puts [format "eco: round %d, setup %.3f hold %.3f (both modes), %d antenna nets, %d cells" $round $setup $hold \
        $antennas [llength [$block getInsts]]]
    set balance [balance_offset $flops]
    set electrical [electrical_violations]
    set violations [router_violations $drc_report]
    puts "eco: round $round, $electrical slew and capacitance violations, $violations router violations"

    # The best round so far: no router violation or antenna left, the mean
    # within 10 ps of the balance point's window, no slew or capacitance
    # violation, and then the least sum of setup and hold misses and the most
    # setup. The first round precedes every repair. The router report goes
    # with the kept layout.
    set window [expr {$::env(CLOCK_BALANCE_TOLERANCE) - 0.010}]
    set score [expr {min($setup, 0.0) + min($hold, 0.0) - ($violations > 0 ? 1000 : 0) - ($antennas > 0 ? 1000 : 0) -
                     ($balance > $window ? 100 : 0) - ($electrical > 0 ? 10 : 0) + 0.001 * min($setup, 1.0)}]
    if {$best eq "" || $score > [lindex $best 1]} {
        set best [list $round $score $setup]
        write_db $build/eco_best.odb
        write_def $build/eco_best.def
        foreach corner {slow fast} {
            file copy -force $build/eco.spef.$corner $build/eco_best.spef.$corner
        }
        file copy -force $drc_report $build/eco_best.drc.rpt
    }
    if {$setup >= $setup_margin && $hold >= $margin && $antennas == 0 && $violations == 0 &&
        $balance <= $::env(CLOCK_TRIM_TOLERANCE)} {
        break
    }
    # Rounds end at ECO_ROUNDS, or once ECO_PATIENCE rounds in a row have not
    # gained on the best
    if {$round > $::env(ECO_ROUNDS) || $round - [lindex $best 0] > $::env(ECO_PATIENCE)} {
        break
    }
    global_route -start_incremental
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
    }
    puts "eco: round $round, [repair_leaf_slew $block] leaves a size up for slew"
    if {$balance > $::env(CLOCK_TRIM_TOLERANCE) && $round <= 2} {
        trim_clock_mean $block $flops $::env(CLOCK_SIGNOFF_OFFSET)
    }

    # Antennas that diodes could not cure: a net driven from a port has no
    # diffusion of its own until the SoC joins it, so a buffer next to the
    # port takes the long wire.
    set file [open $build/reports/eco_antenna.rpt]
    foreach {line name} [regexp -all -inline -line {^Net: (\S+)} [read $file]] {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
            lassign [shape_centre $bterm] port_x port_y
            set core [$block getCoreArea]
            set x [expr {min(max($port_x, [$core xMin]), [$core xMax])}]
            set y [expr {min(max($port_y, [$core yMin]), [$core yMax])}]
            set cell [insert_buffer -buffer_cell $::env(SCAN_BUFFER) -net [[$bterm getNet] getName] \
                -buffer_name eco_port -net_name eco_port_net]
            place_buffer $block [$block findInst [get_full_name $cell]] $x $y
            puts "eco: buffer at port $name for its antenna"
        }
    }
    close $file

    # Hold, in both modes
    set added [mend_hold $block $margin]
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_en]
    incr added [mend_hold $block $margin]
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
    puts "eco: round $round, $added hold delay cells"

    # Slew, capacitance and fanout, with scan_en free so that its tree is
    # seen too, then setup. A routed detour can leave a small driver with a
    # slew of well over a nanosecond that the library's limit of 2.5 ns
    # allows, and that repair_timing then cannot mend; slews are held to
    # 1.0 ns here.
    set_max_transition 1.0 [current_design]
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    if {$setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }

    # Only new and resized cells move in legal placement: a moved pin takes
    # its net's wires off, and the router then lays them along the global
    # route that the net had before, which the first attempts of this stage
    # saw grow worse in every round.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_route -end_incremental
    set drc_report $build/reports/eco_drc.rpt
    detailed_route -output_drc $drc_report

    # Antennas of the rerouted nets
    set repairs 0
    while {[check_antennas] > 0 && $repairs < 3} {
        repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
        detailed_placement
        detailed_route -output_drc $drc_report
        incr repairs
    }
}

# The best round's layout is the stage's
lassign $best kept
if {$kept != $round} {
    puts "eco: round $kept kept"
    file copy -force $build/eco_best.odb $build/eco.odb
    file copy -force $build/eco_best.def $build/eco.def
    foreach corner {slow fast} {
        file copy -force $build/eco_best.spef.$corner $build/eco.spef.$corner
    }
} else {
    save_stage eco
    report_stage eco
}
file copy -force $build/eco_best.drc.rpt $build/reports/eco_drc.rpt
foreach file [glob -nocomplain $build/eco_best.*] {
    file delete $file
}
puts [format "stage eco: round %d kept, setup %.3f" $kept [lindex $best 2]]
