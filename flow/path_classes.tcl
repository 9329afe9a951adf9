# ============================================================================
# path_classes.tcl  Late endpoints of a stage by path class
# ============================================================================

source flow/common.tcl
set stage $::env(CLASS_STAGE)
set bound $::env(CLASS_SLACK)

# ----------------------------------------------------------------------------
# Stage database and its wires
# ----------------------------------------------------------------------------
# Global route: the routes saved with the stage's database. Routed stages:
# the stage's own extraction where it has one, else a new one.
load_stage $stage
set ::clock_tree_built 1
load_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set spef $build/$stage.spef
if {$stage ne "global_route" && ![file exists $spef.slow]} {
    extract_for_timing $build/classes_$stage.spef
    set spef $build/classes_$stage.spef
}
# The wires are loaded before the SDC and again after it, for its port loads.
foreach step {before after} {
    if {$stage eq "global_route"} {
        estimate_parasitics -global_routing
    } else {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef.$corner
        }
    }
    if {$step eq "before"} {
        read_constraints_on_wires $stage
    }
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts [format "classes: %s setup %.3f" $stage [sta::worst_slack -max]]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# advance is built from hazard, wait_count, word_valid, running, the lane
# queues and the word's load fields (bits 101 to 103), and steers every
# select and bypass register.
proc bit_of {name} {
    if {[regexp {\[(\d+)\]} $name -> bit]} {
        return $bit
    }
    return -1
}

proc path_class {start end end_pin} {
    set seq u_engine.u_sequencer
    set select [expr {[string match "$seq.read_select*" $end] || [string match "$seq.bypass_select*" $end] ||
                      [string match "$seq.egress_select*" $end] || [string match "$seq.egress_bypass*" $end]}]
    set advance [expr {[string match "$seq.hazard*" $start] || [string match "$seq.wait_count*" $start] ||
                       [string match "$seq.word_valid*" $start] || [string match "$seq.running*" $start] ||
                       [string match "u_engine.gen_stream*" $start] ||
                       ([string match "$seq.word\\\[*" $start] && [bit_of $start] >= 101 && [bit_of $start] <= 103)}]
    set hazard [string match "$seq.hazard*" $end]
    if {[string match */GATE $end_pin]} { return "gate enable" }
    if {$select && $advance} { return "advance to select" }
    if {$hazard && $advance} { return "advance to hazard" }
    if {$select && [regexp "^$seq\\.next_(dst|valid)" $start]} { return "next_dst to select" }
    if {$select && [string match "$seq.word\\\[*" $start]} { return "word to select" }
    if {$select && [string match "$seq.fetched\\\[*" $start]} { return "fetched to select" }
    if {$hazard && [string match "$seq.word\\\[*" $start]} { return "word to hazard" }
    if {$hazard && [string match "$seq.fetched\\\[*" $start]} { return "fetched to hazard" }
    if {[string match "$seq.fetched*" $end]} { return "fetch_pc to fetched" }
    if {$advance && [string match "u_engine.u_regfile.*" $end]} { return "issue to register file" }
    if {[string match "u_engine.gen_unit*.result*" $start] && [string match "u_engine.gen_unit*.operand*" $end]} {
        return "result to operand"
    }
    if {[string match "$seq.*" $end]} { return "other to sequencer" }
    if {[string match "$seq.*select*" $start] && [string match "u_engine.gen_unit*" $end]} { return "read_select to operand" }
    if {[string match "u_engine.u_regfile.*" $start] && [string match "u_engine.gen_unit*" $end]} { return "storage to operand" }
    if {[string match "$seq.word\\\[*" $start] && [string match "u_engine.u_regfile.*" $end]} { return "word to write decode" }
    if {[string match "u_engine.gen_unit*" $start] && [string match "u_engine.u_regfile.*" $end]} { return "result to register file" }
    if {[regexp {^u_engine\.gen_unit\[(\d)\]} $start -> a] && [regexp {^u_engine\.gen_unit\[(\d)\]} $end -> b] && $a == $b} {
        return "unit internal"
    }
    if {[string match "$seq.*" $start] && [string match "u_engine.gen_unit*" $end]} { return "sequencer to unit" }
    regsub {\..*} $start "" from
    regsub {\..*} $end "" to
    return "other $from to $to"
}

# Clock arrival at a register's or SRAM's clock pin
proc clock_arrival {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        return nan
    }
    foreach pin {CLK A_CLK} {
        if {[$inst findITerm $pin] ne "NULL"} {
            return [get_property [get_pins $name/$pin] arrival_max_rise]
        }
    }
    return nan
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# Cell delay is taken from each input to the output of the same cell, the
# launch register's clock to Q included; wire delay is the rest.
set file [open $build/reports/classes_$stage.txt w]
set worst {}
set counts {}
foreach path_end [find_timing_paths -path_delay max -slack_max $bound -group_path_count 100000 -endpoint_path_count 1] {
    set points [get_property $path_end points]
    set first [get_property [lindex $points 0] pin]
    set last [get_property [lindex $points end] pin]
    set start [get_full_name [get_cells -of_objects $first]]
    set end [get_full_name [get_cells -of_objects $last]]
    set class [path_class $start $end [get_full_name $last]]
    set cell 0.0
    set wire 0.0
    set depth 0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            if {[get_cells -of_objects $pin] eq [get_cells -of_objects $previous] && [get_property $pin direction] eq "output"} {
                set cell [expr {$cell + $step}]
                incr depth
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set span nan
    set start_inst [$block findInst $start]
    set end_inst [$block findInst $end]
    if {$start_inst ne "NULL" && $end_inst ne "NULL"} {
        lassign [$start_inst getLocation] x1 y1
        lassign [$end_inst getLocation] x2 y2
        set span [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
    }
    set slack [get_property $path_end slack]
    set row [list $slack $depth $cell $wire $span [clock_arrival $block $start] [clock_arrival $block $end]]
    puts $file [format "%-26s %7.3f %3d %6.3f %6.3f %7.0f %6.3f %6.3f %s %s" $class {*}$row \
        [get_full_name $first] [get_full_name $last]]
    dict incr counts $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class $row
    }
}
close $file

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
puts [format "classes: %-26s %5s %7s %5s %6s %6s %6s %6s %7s" class ends worst depth cell wire span launch capture]
foreach class [lsort [dict keys $worst]] {
    puts [format "classes: %-26s %5d %7.3f %5d %6.3f %6.3f %6.0f %6.3f %7.3f" $class [dict get $counts $class] \
        {*}[dict get $worst $class]]
}
