# ============================================================================
# eco.tcl  Last setup and hold repair on the routed layout
# ============================================================================

source flow/common.tcl

load_stage route
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Centre of a pin or port shape, in database units
proc shape_centre {object} {
    set area [$object getBBox]
    list [expr {([$area xMin] + [$area xMax]) / 2}] [expr {([$area yMin] + [$area yMax]) / 2}]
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
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    extract_for_timing $build/eco.spef
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set antennas [check_antennas -report_file $build/reports/eco_antenna.rpt]
    puts [format "eco: round %d, setup %.3f hold %.3f, %d antenna nets" $round $setup $hold $antennas]
    if {$setup >= $setup_margin && $hold >= 0 && $antennas == 0} {
        break
    }
    global_route -start_incremental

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

    # Hold
    set added 0
    if {$hold < 0} {
        foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            set name [get_full_name $pin]
            set iterm [$block findITerm $name]
            if {$iterm ne "NULL"} {
                lassign [shape_centre $iterm] x y
                set cell [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
                    -buffer_name eco_hold -net_name eco_hold_net]
            } else {
                # At the port's driver, inside the core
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
    }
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

    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt

    # Antennas of the rerouted nets
    set repairs 0
    while {[check_antennas] > 0 && $repairs < 3} {
        repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
        detailed_placement
        detailed_route -output_drc $build/reports/eco_drc.rpt
        incr repairs
    }
}
check_antennas -report_file $build/reports/eco_antenna.rpt

extract_for_timing $build/eco.spef
save_stage eco
report_stage eco
