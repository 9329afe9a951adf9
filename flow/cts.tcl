# ============================================================================
# cts.tcl  Clock tree from clk at the south centre, then timing repair
# ============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/clock_balance.tcl

load_stage place
load_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is built level by level from the registers up: every group of at
# most eight loads (the kit's fanout limit) that lie closest together gets a
# buffer at its centre, and the buffers of one level are grouped again for
# the next. Behind each clock gate a tree of its own is built first. A gate
# then joins the main tree at the level that its own tree and the gate make
# up, so that gated and ungated registers see the same number of stages; the
# tree builder's balance had left the register file's write groups over a
# nanosecond late.
proc clock_loads {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
    }
    return $points
}

# Groups of registers are also kept within a span, so that no leaf wire
# dulls the edge; the groups above them only count their loads.
proc leaf_groups {points span} {
    set groups {}
    foreach group [split_groups $points $::env(CTS_CLUSTER)] {
        set xs [lmap point $group {lindex $point 0}]
        set ys [lmap point $group {lindex $point 1}]
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$extent > $span && [llength $group] > 1} {
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set sorted [lsort -integer -index $axis $group]
            set half [expr {[llength $group] / 2}]
            lappend groups {*}[leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                           {*}[leaf_groups [lrange $sorted $half end] $span]
        } else {
            lappend groups $group
        }
    }
    return $groups
}

# One level: each group of loads is moved to a new buffer at its centre, and
# the buffers' inputs are returned as the loads of the next level. Level 1 is
# the leaf level.
proc buffer_level {block points level prefix} {
    set master [level_buffer $level]
    set next {}
    set index 0
    if {$level == 1} {
        set groups [leaf_groups $points [expr {round($::env(CTS_LEAF_SPAN) * [$block getDefUnits])}]]
    } else {
        # Clock gates stand at their registers' centres, all over the die,
        # so the buffers that drive them take fewer of them and shorter wires.
        set gates 0
        foreach point $points {
            if {[[[[lindex $point 2] getInst] getMaster] getName] eq $::env(CLOCK_GATE)} {
                incr gates
            }
        }
        set cluster [expr {2 * $gates > [llength $points] ? $::env(CTS_GATE_CLUSTER) : $::env(CTS_CLUSTER)}]
        set groups [split_groups $points $cluster]
    }
    foreach group $groups {
        set name "${prefix}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach point $group {
            lassign $point x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        place_buffer $block $buffer $x $y
        if {$level == 1} {
            lappend ::leaves $buffer
        }
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    return $next
}

# Buffer of each level: leaves take the first leaf size, and the last entry
# of CTS_BUFFERS serves every level above its list
proc level_buffer {level} {
    if {$level == 1} {
        set name [lindex $::env(CTS_LEAF_BUFFERS) 0]
    } else {
        set names $::env(CTS_BUFFERS)
        set name [lindex $names [expr {min($level - 1, [llength $names]) - 1}]]
    }
    return [[ord::get_db] findMaster $name]
}

# Levels are added until at most `limit` loads are left and every load that
# joins higher up has come in. Those wait in `joining`, by the level at which
# they come in, so that an SRAM keeps its lead in a small gated tree too.
proc build_tree {block points joining limit prefix {level 0}} {
    while {[llength $points] + [llength [concat {*}[dict values $joining]]] > $limit || $level == 0 ||
           [dict size $joining]} {
        foreach late [dict keys $joining] {
            if {$late <= $level} {
                lappend points {*}[dict get $joining $late]
                dict unset joining $late
            }
        }
        incr level
        set points [buffer_level $block $points $level "${prefix}_level$level"]
        if {$prefix eq "clock_tree"} {
            puts "cts: main tree level $level, [llength $points] buffers, [llength [concat {*}[dict values $joining]]] gates and SRAMs still to join"
        }
    }
    return [list $level $points]
}

# The SRAM's clock pin lies under its keep-out, so its leaf buffer starts
# just outside the keep-out in front of the pin, where legal placement moves
# it a few sites at most; started on the pin, it was moved 221 to 342 um.
proc outside_pin {block iterm} {
    set pin [$iterm getBBox]
    set box [[$iterm getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set halo [expr {round($::env(MACRO_HALO) * [$block getDefUnits])}]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    set edges [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
                    [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
    switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
        bottom { set y [expr {[$box yMin] - $halo - $row}] }
        top    { set y [expr {[$box yMax] + $halo}] }
        left   { set x [expr {[$box xMin] - $halo - 2 * $row}] }
        right  { set x [expr {[$box xMax] + $halo}] }
    }
    list $x $y
}

# Sinks of a clock net: registers at the bottom, SRAMs some levels up, so
# that they are clocked ahead of their registers. Their inputs need up to
# 0.9 ns of hold at the slow corner, and their read data, which goes
# straight into a register, has the least setup slack of the design. Each
# SRAM has a leaf buffer of its own at its clock pin.
proc clock_sinks {block net joining_var} {
    upvar $joining_var joining
    set points {}
    foreach point [clock_loads $net] {
        set iterm [lindex $point 2]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lassign [outside_pin $block $iterm] x y
            set name "clock_[string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]"
            lassign [buffer_level $block [list [list $x $y $iterm]] 1 $name] leaf
            dict lappend joining [expr {$::env(CTS_MACRO_ADVANCE) + 1}] $leaf
        } elseif {[$master getName] ne $::env(CLOCK_GATE)} {
            lappend points $point
        }
    }
    return $points
}

# Trees behind the gates, each ending in one buffer. The gate and that
# buffer stand at the centre of the buffer's loads: placement leaves a gate
# near its enable's source, which can be far from its registers, and a gate
# of the kit is too weak for a long wire. The gate then takes the place of
# one buffer stage of the main tree.
set ::leaves {}
set gates {}
set gate_index 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE)} continue
    set gated [[$gate findITerm GCLK] getNet]
    set joining {}
    set points [clock_sinks $block $gated joining]
    lassign [build_tree $block $points {} 1 "clock_gate$gate_index"] level points
    set top [[lindex $points 0 2] getInst]
    [lindex $points 0 2] connect $gated

    # An SRAM behind a gate gets a copy of the gate beside its leaf buffer,
    # on the gate's enable and test enable, and the copy joins the main tree
    # as far ahead of the registers as an ungated SRAM does. Hung on the
    # gate's own tree it would lose most of its lead, or deepen the tree.
    set copy 0
    foreach late [dict values $joining] {
        foreach point $late {
            lassign $point x y iterm
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_sram$copy"]
            [$clone findITerm GATE] connect [[$gate findITerm GATE] getNet]
            [$clone findITerm SCE] connect [[$gate findITerm SCE] getNet]
            set net [odb::dbNet_create $block "[$gate getName]_sram${copy}_net"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            $iterm connect $net
            place_buffer $block $clone $x $y
            dict lappend gates [expr {$::env(CTS_MACRO_ADVANCE) + 2}] [list $x $y [$clone findITerm CLK]]
            incr copy
        }
    }
    set loads [clock_loads [[$top findITerm X] getNet]]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $loads {lindex $point 0}]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]] / double([llength $loads]))}]
    place_buffer $block $gate $x $y
    place_buffer $block $top $x $y
    dict lappend gates [expr {$level + 1}] [list $x $y [$gate findITerm CLK]]
    incr gate_index
}

# Main tree, with each gate joining at the level that its own tree and the
# gate make up
# Registers that no gate takes are few and spread over the die, so their
# level-2 buffers join the main tree CTS_UNGATED_JOIN levels up, with the
# gates, rather than under levels of long branches of their own that would
# leave them late against the gated groups.
set root [[$block findBTerm clk] getNet]
set joining $gates
set points [clock_sinks $block $root joining]
set points [buffer_level $block $points 1 "clock_tree_level1"]
set points [buffer_level $block $points 2 "clock_tree_level2"]
dict lappend joining $::env(CTS_UNGATED_JOIN) {*}$points
lassign [build_tree $block {} $joining $::env(CTS_CLUSTER) "clock_tree" $::env(CTS_UNGATED_JOIN)] level points
# The port drives the top level itself where it has at most
# CTS_PORT_LOADS buffers, which saves a stage of insertion delay. Otherwise
# CLOCK_ROOTS root buffers share the top level: one root driving all of them
# across the die took 0.27 to 0.36 ns, most of it its load. Each root takes
# a run of the top level's buffers from west to east, cut where the runs'
# widths and their heights from the root site add up least. Runs of equal
# count had left one root with buffers on both sides of the site, whose
# route went west and then 1.05 mm east on Metal5 (161 ps).
proc root_groups {points count site_x site_y} {
    set sorted [lsort -integer -index 0 $points]
    set size [llength $sorted]
    set count [expr {min($count, $size)}]
    # Width of each run and its height with the site
    for {set first 0} {$first < $size} {incr first} {
        set x0 [lindex $sorted $first 0]
        set x1 $x0
        set y0 $site_y
        set y1 $site_y
        for {set last $first} {$last < $size} {incr last} {
            lassign [lindex $sorted $last] x y
            set x0 [expr {min($x0, $x)}]
            set x1 [expr {max($x1, $x)}]
            set y0 [expr {min($y0, $y)}]
            set y1 [expr {max($y1, $y)}]
            set box($first,$last) [expr {$x1 - $x0 + $y1 - $y0}]
        }
    }
    # Least sum over cuts into `count` runs
    for {set end 0} {$end < $size} {incr end} {
        set best(1,$end) [list $box(0,$end) {}]
    }
    for {set runs 2} {$runs <= $count} {incr runs} {
        for {set end [expr {$runs - 1}]} {$end < $size} {incr end} {
            set best($runs,$end) ""
            for {set cut [expr {$runs - 2}]} {$cut < $end} {incr cut} {
                set cost [expr {[lindex $best([expr {$runs - 1}],$cut) 0] + $box([expr {$cut + 1}],$end)}]
                if {$best($runs,$end) eq "" || $cost < [lindex $best($runs,$end) 0]} {
                    set best($runs,$end) [list $cost [concat [lindex $best([expr {$runs - 1}],$cut) 1] $cut]]
                }
            }
        }
    }
    set groups {}
    set first 0
    foreach cut [concat [lindex $best($count,[expr {$size - 1}]) 1] [expr {$size - 1}]] {
        lappend groups [lrange $sorted $first $cut]
        set first [expr {$cut + 1}]
    }
    return $groups
}

lassign [[odb::dbStringProperty_find $block clock_root_site] getValue] site_x site_y
if {[llength $points] > $::env(CTS_PORT_LOADS)} {
    incr level
    set roots {}
    set index 0
    foreach group [root_groups $points $::env(CLOCK_ROOTS) $site_x $site_y] {
        set name "clock_tree_root_$index"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend roots $buffer
        incr index
    }
    set points [lmap buffer $roots {list 0 0 [$buffer findITerm A]}]
}
foreach point $points {
    [lindex $point 2] connect $root
}

# The roots stand side by side on the root site that the floorplan designed
# beside the clk pin, so that the long ways to the die's centre are driven by
# them and not by the SoC's driver through the pin. They are fixed there,
# where legal placement cannot move them.
set x $site_x
set y $site_y
foreach point $points {
    set buffer [[lindex $point 2] getInst]
    if {[string match clock_tree_root_* [$buffer getName]]} {
        place_buffer $block $buffer $x $y
        $buffer setPlacementStatus FIRM
        incr x [[$buffer getMaster] getWidth]
    }
}
set buffers 0
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        incr buffers
    }
}
puts "cts: clock tree of $level levels under the port, $buffers buffers"

# ----------------------------------------------------------------------------
# Leaf sizes
# ----------------------------------------------------------------------------
# A leaf buffer's own switching is most of the tree's power, so leaves start
# at the first of CTS_LEAF_BUFFERS, and each leaf whose clock pins see more
# than CTS_LEAF_SLEW at the slow corner takes the next size up. Sizes are
# judged once the buffers are legal, because legalising moves some of them
# tens of microns in the padded register file.
set_propagated_clock [all_clocks]
detailed_placement
set sizes [lmap name $::env(CTS_LEAF_BUFFERS) {[ord::get_db] findMaster $name}]
for {set pass 1} {$pass < [llength $sizes]} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    foreach leaf $::leaves {
        set size [lsearch -exact $sizes [$leaf getMaster]]
        if {$size < 0 || $size == [llength $sizes] - 1} continue
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets [[[$leaf findITerm X] getNet] getName]]] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $::env(CTS_LEAF_SLEW)} {
            $leaf swapMaster [lindex $sizes [expr {$size + 1}]]
            incr changed
        }
    }
    if {$changed == 0} break
}
set counts {}
foreach leaf $::leaves {
    dict incr counts [[$leaf getMaster] getName]
}
puts "cts: leaf buffers $counts"
detailed_placement

# ----------------------------------------------------------------------------
# Balance by delay, and the mean at the balance point
# ----------------------------------------------------------------------------
estimate_parasitics -placement
balance_clock_groups $block
estimate_parasitics -placement
trim_clock_root $block [flop_clock_pins] $::env(CLOCK_TREE_OFFSET)
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
# The SDC takes its port budgets from the register nearest the mean clock
# arrival, which it finds on the wires as estimated when it is read, so the
# estimate comes first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints_on_wires cts
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_shift_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_skew > $build/reports/cts_skew.rpt
report_stage cts
run_hook post_cts

# ----------------------------------------------------------------------------
# Clock groups
# ----------------------------------------------------------------------------
# Each group of registers (behind one gate, or behind one ungated level-2
# buffer) and each SRAM, with its mean arrival against the mean of all
# registers at the slow corner on placement estimates. The routed tree can
# differ from these by a few tenths of a nanosecond. Reports follow the
# saved database, so that none of their timing queries can change it.
proc clock_group {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE)} {
            return [regsub {_sram[0-9]+$} $name ""]
        }
        if {[string match clock_tree_level2_* $name]} {
            return $name
        }
        set net [[$inst findITerm A] getNet]
    }
    return "port"
}

# Registers at the functional ports, the scan ports left out
proc port_registers {} {
    set registers {}
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                         [get_fanin -to $outputs -startpoints_only -only_cells]] {
        dict set registers [get_full_name $cell] 1
    }
    return $registers
}

estimate_parasitics -placement
set ports [port_registers]
set arrivals {}
set port_counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set iterm [$inst findITerm A_CLK]
        set group [$inst getName]
    } elseif {[$master isSequential] && [$master getName] ne $::env(CLOCK_GATE)} {
        set iterm [$inst findITerm CLK]
        set group [clock_group $iterm]
    } else {
        continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    dict lappend arrivals $group [get_property $pin arrival_max_rise]
    if {[dict exists $ports [get_full_name [get_cells [$inst getName]]]]} {
        dict incr port_counts $group
    }
}
set all {}
foreach {group list} $arrivals {
    if {[$block findInst $group] eq "NULL" || ![[[$block findInst $group] getMaster] isBlock]} {
        lappend all {*}$list
    }
}
set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
set file [open $build/reports/cts_groups.rpt w]
puts $file [format "mean register arrival %.3f ns, slow corner, placement estimates" $mean]
puts $file [format "%-60s %6s %6s %8s" group sinks ports offset]
foreach group [lsort [dict keys $arrivals]] {
    set list [dict get $arrivals $group]
    set average [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}]
    set count [expr {[dict exists $port_counts $group] ? [dict get $port_counts $group] : 0}]
    puts $file [format "%-60s %6d %6d %+8.3f" $group [llength $list] $count [expr {$average - $mean}]]
}
close $file
puts [format "cts: mean register arrival %.3f ns on placement estimates, groups in %s" $mean reports/cts_groups.rpt]
