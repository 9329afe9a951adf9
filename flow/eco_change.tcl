# ============================================================================
# eco_change.tcl  Functional ECO on the released routed layout
# ============================================================================

source flow/common.tcl
source flow/scan.tcl

load_libraries
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
source $::env(ECO_PLAN)

# Cells and nets of the start layout, with each cell's status and place
set start_status {}
set start_place {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# Start cells that a step moved, for the log
proc moved_start_cells {step} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set place [list {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $::start_place $name] && [dict get $::start_place $name] ne $place} {
            lappend moved $name
        }
    }
    puts "eco: [llength $moved] start cells moved after $step [lrange $moved 0 4]"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the layout"
    }
    return $inst
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

proc output_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "eco: [$master getName] has no output"
}

proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
# Nets that gain or lose a pin are rerouted, and nets that lose a load are
# swept for dead logic afterwards.
set new_insts {}
set changed_nets {}
set emptied_nets {}
set deferred {}
set tie_count 0
set tap_count 0

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc touch {net} {
    dict set ::changed_nets [$net getName] 1
}

# The net that a plan reference names, made where it does not exist yet
proc reference_net {ref} {
    lassign $ref kind first second
    switch $kind {
        net {
            return [eco_net $first]
        }
        tap {
            set iterm [[find_inst $first] findITerm $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_tap_[incr ::tap_count]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            return [port_net $::block $first]
        }
    }
    error "eco: cannot resolve $ref"
}

# A tie cell for each tied pin, placed with its load
proc tie_net {value} {
    set master [find_master [expr {$value ? $::env(TIE_HIGH) : $::env(TIE_LOW)}]]
    set name "eco_tie_[incr ::tie_count]"
    set tie [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    [$tie findITerm [output_pin $master]] connect $net
    lappend ::new_insts $tie
    return $net
}

proc connect_pin {inst pin ref} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    lassign $ref kind value
    if {$kind eq "const"} {
        set net [tie_net $value]
    } elseif {$kind eq "port" && $value eq "clk"} {
        lappend ::deferred [list clock $iterm]
        return
    } else {
        set net [reference_net $ref]
    }
    $iterm connect $net
    touch $net
}

# The database holds bus brackets in instance names escaped, as the netlist
# reader left them in the start cells; a new name must match, or the
# extraction and the timer pair its pins under different names.
proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc add_cell {name master_name pins} {
    set name [layout_name $name]
    set master [find_master $master_name]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: cell $name exists already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::new_insts $inst
    return $inst
}

foreach entry [concat $eco_registers $eco_cells] {
    lassign $entry name master pins
    add_cell $name $master $pins
}
foreach entry [concat $eco_registers $eco_cells] {
    lassign $entry name master pins
    set inst [$block findInst [layout_name $name]]
    foreach {pin ref} $pins {
        connect_pin $inst $pin $ref
    }
    if {[is_scan_flop $inst]} {
        lappend deferred [list scan $inst]
    }
}

foreach entry $eco_reconnect {
    lassign $entry name pin ref
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL"} {
        touch $old
        lappend emptied_nets [$old getName]
    }
    set net [reference_net $ref]
    $iterm connect $net
    touch $net
}

foreach name $eco_removed {
    error "eco: removing registers is not supported ($name)"
}
puts "eco: [llength $new_insts] cells added, [llength $eco_reconnect] pins reconnected"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# Logic that fed only the reconnected pins drives nothing now. It goes, back
# to the registers, and the nets it leaves are rerouted.
proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return [expr {[output_pin_count $master] > 0}]
}

proc output_pin_count {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

set removed {}
set work $emptied_nets
while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [has_load $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![is_logic $driver]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
            set busy 1
        }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$iterm isInputSignal]} {
            lappend inputs [$other getName]
        }
    }
    lappend removed [$driver getName]
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            touch $other
        }
    }
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset changed_nets [$net getName]
        odb::dbNet_destroy $net
    }
    foreach other $inputs {
        lappend work $other
    }
}
puts "eco: [llength $removed] cells removed as dead logic"
set file [open $build/reports/eco_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new register goes to the mean of its loads, and each new gate to the
# mean of the pins that it connects, fixed cells first and then the new ones
# in turn. Legal placement takes the nearest free sites while every start
# cell stays locked.
set new_names {}
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}

proc anchors {inst} {
    set points {}
    set register [is_scan_flop $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
        if {$register && ![$iterm isOutputSignal]} continue
        if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            lappend points $cell
        }
        foreach bterm [$net getBTerms] {
            lappend points $bterm
        }
    }
    return $points
}

set core [$block getCoreArea]
set position {}
foreach inst $new_insts {
    dict set position [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}] 0]
}
for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set weight 0.0
        foreach other [anchors $inst] {
            if {[string match "*dbBTerm*" $other]} {
                set box [$other getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set w 1.0
            } elseif {[dict exists $new_names [$other getName]]} {
                lassign [dict get $position [$other getName]] x y known
                if {!$known} continue
                set w 1.0
            } else {
                lassign [$other getLocation] x y
                set w 1.0
            }
            set sum_x [expr {$sum_x + $w * $x}]
            set sum_y [expr {$sum_y + $w * $y}]
            set weight [expr {$weight + $w}]
        }
        if {$weight > 0} {
            dict set position [$inst getName] [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}] 1]
        }
    }
}

# The fill cells go, so that the new cells can take the free sites nearest
# their targets, and the fill stage puts fill back into the sites left.
set fill_masters {}
foreach name $::env(FILL_CELLS) {
    dict set fill_masters $name 1
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "eco: $fill_removed fill cells removed"

foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    place_buffer $block $inst $x $y
}

foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement
moved_start_cells placement

set moves {}
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    lassign [dict get $position [$inst getName]] target_x target_y
    lappend moves [list [expr {double(abs($x - $target_x) + abs($y - $target_y)) / $dbu}] [$inst getName]]
}
set moves [lsort -real -decreasing -index 0 $moves]
set far 0
foreach item $moves {
    if {[lindex $item 0] > 50} {
        incr far
    }
}
puts "eco: new cells placed, $far of [llength $moves] more than 50 um from their targets"
foreach item [lrange $moves 0 4] {
    puts [format "eco: moved %.1f um %s" {*}$item]
}

# ----------------------------------------------------------------------------
# Clock and scan enable of the new flops
# ----------------------------------------------------------------------------
# A new flop joins the nearest leaf net of the ungated clock tree (or of the
# scan_en tree) that has room under the fanout limit. Where none is near, a
# new leaf buffer is hung on the nearest parent of a leaf that has room.
proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc leaf_nets {pattern pin} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]] || [dict exists $::new_names [$inst getName]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[driver_of $net] ne ""} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# Leaves whose path to the clock port passes buffers alone, which clock the
# new flops as the RTL's ungated clk does, at the depth that most of them
# have, so that a new sink keeps the tree's balance
proc ungated_leaves {nets} {
    set by_depth {}
    foreach net $nets {
        set current $net
        for {set depth 0} {$depth < 20} {incr depth} {
            if {[llength [$current getBTerms]] > 0} {
                dict lappend by_depth $depth $net
                break
            }
            set driver [driver_of $current]
            if {$driver eq ""} break
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set current [$input getNet]
        }
    }
    set leaves {}
    dict for {depth group} $by_depth {
        if {[llength $group] > [llength $leaves]} {
            set leaves $group
            set common $depth
        }
    }
    puts "eco: [llength $leaves] ungated clock leaves at depth $common"
    return $leaves
}

set buffers_added 0
proc attach {iterm key fanout reach kind} {
    set candidates [dict get $::candidates $key]
    set point [pin_centre $iterm]
    set best ""
    set best_distance 0
    set parent ""
    foreach net $candidates {
        set distance [distance $point [pin_centre [driver_of $net]]]
        if {[loads_of $net] >= $fanout} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set far_leaf $best
    if {$best ne "" && $best_distance > $reach} {
        set best ""
    }
    if {$best eq ""} {
        # New leaf beside the flop, on the nearest parent of a leaf that has
        # room, so the new sinks keep the depth of the tree
        set parent_distance 0
        foreach net $candidates {
            set leaf [driver_of $net]
            set input [[$leaf getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
            set above [$input getNet]
            if {[loads_of $above] >= $fanout} continue
            set distance [distance $point [pin_centre $leaf]]
            if {$parent eq "" || $distance < $parent_distance} {
                set parent $above
                set parent_distance $distance
                set model [$leaf getInst]
            }
        }
    }
    if {$best eq "" && $parent eq ""} {
        if {$far_leaf eq ""} {
            error "eco: no room on the $kind tree for [[$iterm getInst] getName]"
        }
        set best $far_leaf
        puts "eco: $kind of [[$iterm getInst] getName] on a leaf [expr {$best_distance / $::dbu}] um away"
    } elseif {$best eq ""} {
        set name "eco_${kind}_leaf_[incr ::buffers_added]"
        set buffer [odb::dbInst_create $::block [$model getMaster] $name]
        set best [odb::dbNet_create $::block "${name}_net"]
        [$buffer findITerm X] connect $best
        [$buffer findITerm A] connect $parent
        touch $parent
        lassign $point x y
        place_buffer $::block $buffer $x $y
        lappend ::new_insts $buffer
        dict set ::new_names $name 1
        lappend ::leaf_buffers $buffer
        dict lappend ::candidates $key $best
        puts "eco: $kind leaf $name on [$parent getName], [expr {$parent_distance / $::dbu}] um from its nearest leaf"
    }
    $iterm connect $best
    touch $best
}

set leaf_buffers {}
set reach [expr {round($::env(ECO_TREE_REACH) * $dbu)}]
set candidates [dict create scan [leaf_nets "*" SCE]]
foreach item $deferred {
    lassign $item kind object
    if {$kind eq "clock"} {
        if {![dict exists $candidates clock]} {
            dict set candidates clock [ungated_leaves [leaf_nets "*" CLK]]
        }
        attach $object clock $::env(CTS_CLUSTER) $reach clock
    } else {
        attach [$object findITerm SCE] scan $::env(SCAN_FANOUT) $reach scan
    }
}
puts "eco: $buffers_added leaf buffers added"

# Scan chains: each new flop goes in front of the nearest start flop of a
# chain, so the chain keeps its ends and order.
set chain_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $new_names [$inst getName]]} {
        lappend chain_flops $inst
    }
}
foreach item $deferred {
    lassign $item kind inst
    if {$kind ne "scan"} continue
    set point [pin_centre [$inst findITerm Q]]
    set nearest ""
    set nearest_distance 0
    foreach flop $chain_flops {
        set distance [distance $point [pin_centre [$flop findITerm Q]]]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $flop
            set nearest_distance $distance
        }
    }
    set scan_in [$nearest findITerm SCD]
    set previous [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SCD] connect $previous
    set output [output_net $block $inst Q]
    $scan_in connect $output
    touch $previous
    touch $output
    puts "eco: scan [$inst getName] before [$nearest getName]"
}

if {[llength $leaf_buffers] > 0} {
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [dict get $start_status $name]
        }
    }
}
global_connect
check_placement
moved_start_cells "leaf buffers"
save_stage eco_netlist

# ----------------------------------------------------------------------------
# Timing repair on the changed logic
# ----------------------------------------------------------------------------
# Every start cell and every net that the change leaves alone is held, so
# repair sizes and buffers only the new cells and the nets they touch.
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Repair sees the start cells and the nets that the change leaves alone as
# untouchable, and legal placement moves none of the start cells.
proc hold_start_layout {hold} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name]} {
            $inst setDoNotTouch $hold
            $inst setPlacementStatus [expr {$hold ? "LOCKED" : [dict get $::start_status $name]}]
        }
    }
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[dict exists $::start_nets $name] && ![dict exists $::changed_nets $name]} {
            $net setDoNotTouch $hold
        }
    }
}

proc legalize_new_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name]} {
            $inst setPlacementStatus [dict get $::start_status $name]
        }
    }
    check_placement
}

proc repair_changed_logic {} {
    hold_start_layout 1
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    repair_shift_hold $::env(HOLD_MARGIN)
    detailed_placement
    hold_start_layout 0
    check_placement
    moved_start_cells repair
}

global_route -start_incremental -congestion_report_file $build/reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage eco_placed
repair_changed_logic
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage eco_global_route

# ----------------------------------------------------------------------------
# Detailed route, then rounds on extracted wires
# ----------------------------------------------------------------------------
proc route_changes {} {
    detailed_route -output_drc $::build/reports/eco_drc.rpt
    set round 0
    while {[check_antennas] > 0 && $round < 3} {
        repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
        legalize_new_cells
        detailed_route -output_drc $::build/reports/eco_drc.rpt
        moved_start_cells antennas
        incr round
    }
}

# A start net that the router took a longer way can miss its slew or
# capacitance limit. Such a net is given to repair as changed logic.
proc release_electrical_misses {} {
    set file $::build/reports/eco_electrical.rpt
    report_check_types -max_slew -max_capacitance -violators > $file
    set released 0
    set violations 0
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> cell pin]} continue
        incr violations
        set inst [$::block findInst $cell]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && ![dict exists $::changed_nets [$net getName]]} {
            touch $net
            incr released
        }
    }
    close $handle
    return [list $violations $released]
}

route_changes
moved_start_cells "detailed route"
set last_setup -1e9
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    extract_for_timing $build/eco.spef
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    lassign [release_electrical_misses] violations released
    puts [format "eco: round %d, setup %.3f hold %.3f, %d pins over a slew or capacitance limit, %d start nets released" \
        $round $setup $hold $violations $released]
    if {$violations == 0 && $setup >= 0 && $hold >= 0
            && ($setup >= $::env(ECO_SETUP_MARGIN) || $setup < $last_setup + 0.005)} {
        break
    }
    set last_setup $setup
    global_route -start_incremental
    repair_changed_logic
    global_route -end_incremental
    route_changes
}
check_antennas -report_file $build/reports/eco_antenna.rpt
save_stage eco

# ----------------------------------------------------------------------------
# Fill, extraction and final files
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
moved_start_cells fill
extract_for_timing $build/final.spef
report_stage final
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc

# Cells that the start layout did not hold, fill aside
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && ![dict exists $fill_masters [[$inst getMaster] getName]]} {
        lappend added [$inst getName]
    }
}
set file [open $build/reports/eco_added.txt w]
puts $file [join [lsort $added] \n]
close $file
puts "eco: [llength $added] cells in the final layout that the start layout did not hold, fill aside"
save_stage finish
