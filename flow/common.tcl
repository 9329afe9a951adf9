# ============================================================================
# common.tcl  Libraries, design and constraints for every stage
# ============================================================================

set_thread_count $::env(THREADS)
set build $::env(BUILD)

# ----------------------------------------------------------------------------
# Libraries at both corners
# ----------------------------------------------------------------------------
proc load_libraries {} {
    define_corners slow fast
    foreach library $::env(SLOW_LIBS) {
        read_liberty -corner slow $library
    }
    foreach library $::env(FAST_LIBS) {
        read_liberty -corner fast $library
    }
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
}

# ----------------------------------------------------------------------------
# Stage database and constraints
# ----------------------------------------------------------------------------
proc load_stage {stage} {
    load_libraries
    read_db $::build/$stage.odb
}

proc load_constraints {} {
    read_sdc $::env(FLOW_SDC)
    load_rc
}

# Wire values for estimates: the platform's, the clock at the layer that the
# router takes it to, the LEF's cut resistances, and then the layer values
# fitted to the flow's extraction for each corner (flow/layer_rc.tcl).
proc load_rc {} {
    source $::env(RC_SCRIPT)
    # The kit's clock wire figure is that of Metal2; the router takes the
    # clock nets to Metal4 and Metal5.
    set_wire_rc -clock -layer $::env(CLOCK_ESTIMATE_LAYER)
    set_via_resistance
    # Only the lines of the corners that this session has
    if {$::env(LAYER_RC) ne ""} {
        set corners [lmap scene [sta::scenes] {$scene name}]
        set file [open $::env(LAYER_RC)]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^set_\S+_rc -corner (\S+) } $line -> corner] && $corner in $corners} {
                eval $line
            }
        }
        close $file
    }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks on the wires that are loaded when it is read.
proc read_constraints_on_wires {stage} {
    read_sdc $::env(FLOW_SDC)
    set budget [at_mean_arrival clk]
    set reference [expr {[llength $budget] > 2 ? [get_full_name [lindex $budget end]] : "the ideal clock"}]
    puts "constraints: $stage, port budgets from $reference"
}

# The platform's RC script gives each cut a tenth of the resistance that the
# technology LEF states (2 against 20 ohm on Via1 to Via4). Estimates and
# extraction take the LEF's figures, as sign-off does; with the platform's,
# the register file's read paths came out 0.9 ns better at global route than
# after extraction.
proc set_via_resistance {} {
    foreach {layer ohms} $::env(VIA_RESISTANCE) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}

# Extraction that the timer reads: it sees the extracted wires only once the
# SPEF is read back. Each corner reads it with the capacitance scaled as
# sign-off scales it (maximum RC at the slow corner, minimum at the fast one).
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach {corner scale} $::env(RC_SPREAD) {
        exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $spef.$corner
        read_spef -corner $corner $spef.$corner
    }
    set_dont_use $::env(LAYOUT_DONT_USE)
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}

# Shift-mode hold: scan_en is flipped by case analysis, so the chains' own
# paths get their hold buffers, and flipped back for everything else.
proc repair_shift_hold {margin} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_en]
    repair_timing -hold -hold_margin $margin
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
}

proc report_stage {stage} {
    set file $::build/reports/$stage.rpt
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $file
    report_checks -path_delay min -group_path_count 5 >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_tns >> $file
    report_design_area >> $file
    puts "stage $stage: setup [format %.3f [sta::worst_slack -max]] tns [format %.2f [sta::total_negative_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# Clock pins of the flops that the port budgets and the balance point count:
# the SRAMs and the clock gates are left out.
proc flop_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend pins $pin
        }
    }
    return $pins
}

# Rising clock arrival at a pin in one corner, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock arrival: none at [get_full_name $pin] in $corner"
    }
    expr {($early + $late) / 2}
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    expr {$sum / [llength $pins]}
}

# ----------------------------------------------------------------------------
# Cells added after placement
# ----------------------------------------------------------------------------
# A new cell joins the region in which it stands, or legal placement would
# move it out of every region.
proc region_at {block x y} {
    foreach region [$block getRegions] {
        foreach area [$region getBoundaries] {
            if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
                return $region
            }
        }
    }
    return NULL
}

proc place_buffer {block buffer x y} {
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [$buffer getRegion]
    if {$group ne "NULL"} {
        $group removeInst $buffer
    }
    set region [region_at $block $x $y]
    if {$region ne "NULL"} {
        $region addInst $buffer
    }
}

# Tool-specific additions, kept apart from the flow
proc run_hook {name} {
    set file $::env(HOOKS)/$name.tcl
    if {[file exists $file]} {
        source $file
    }
}
