# ============================================================================
# clock_balance.tcl  Register groups of the clock tree balanced by delay
# ============================================================================

# The tree stage builds gated and ungated groups to the same number of
# stages, but their wires differ, and the engine's groups came out up to
# 0.4 ns after the mean while the lanes' stood 0.2 ns before it (run 043).
# Each group is the registers behind one clock gate, or behind one ungated
# level-2 buffer. A group later than CLOCK_GROUP_TOLERANCE takes the next
# buffer size on every stage of its own tree above the leaves, twice at
# most, and one still later than twice the tolerance moves its top one level
# up the tree; one earlier takes a buffer in front of its top, of the size
# that brings it nearest the mean. Leaves keep their size: the 771 leaves
# that size-ups had taken to sg13g2_buf_8 drew 4.9 mW, and on the routed
# layout they moved the mean 8 ps at slow (run 047). The SRAMs
# and the gates' copies that clock them keep their lead, and every gate
# stays ahead of its registers.

# Group of each flop: the first clock gate or ungated level-2 buffer above it
proc clock_group_top {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE)} {
            return [$inst findITerm CLK]
        }
        if {[string match clock_tree_level2_* [$inst getName]]} {
            return [$inst findITerm A]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return NULL
}

# Clock buffers of a group's own tree, below its top
proc group_buffers {top} {
    set inst [$top getInst]
    set output [expr {[[$inst getMaster] getName] eq $::env(CLOCK_GATE) ? "GCLK" : "X"}]
    set buffers {}
    set nets [list [[$inst findITerm $output] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[string match clock_* [$cell getName]] && [$cell findITerm X] ne "NULL"} {
                lappend buffers $cell
                lappend nets [[$cell findITerm X] getNet]
            }
        }
    }
    return $buffers
}

proc group_arrival {pins} {
    mean_arrival $pins slow
}

proc balance_clock_groups {block} {
    set groups {}
    foreach pin [flop_clock_pins] {
        set iterm [$block findITerm [get_full_name $pin]]
        set top [clock_group_top $iterm]
        if {$top ne "NULL" && ![string match *_sram* [[$top getInst] getName]]} {
            dict lappend groups $top $pin
        }
    }
    set all [concat {*}[dict values $groups]]
    set target [mean_arrival $all slow]
    set tolerance $::env(CLOCK_GROUP_TOLERANCE)
    set faster 0
    set delayed 0
    set sizes [lmap name $::env(CLOCK_GROUP_SIZES) {[ord::get_db] findMaster $name}]

    # Late groups: every stage of their own tree above the leaves a size up,
    # where it helps
    foreach pass {1 2} {
    dict for {top pins} $groups {
        set before [group_arrival $pins]
        if {$before - $target <= $tolerance} continue
        set changed {}
        foreach buffer [group_buffers $top] {
            if {[string match clock_*_level1_* [$buffer getName]]} continue
            set size [lsearch -exact $sizes [$buffer getMaster]]
            if {$size < 0 || $size == [llength $sizes] - 1} continue
            lappend changed [list $buffer [$buffer getMaster]]
            $buffer swapMaster [lindex $sizes [expr {$size + 1}]]
        }
        if {[group_arrival $pins] >= $before} {
            foreach entry $changed {
                [lindex $entry 0] swapMaster [lindex $entry 1]
            }
        } else {
            incr faster
        }
    }
    }

    # Groups still late move their top one level up the tree, onto the
    # buffer that drives their buffer, where that buffer has a load to spare
    # (the kit's fanout limit of CTS_CLUSTER) and the move brings them nearer
    # the mean.
    set promoted 0
    dict for {top pins} $groups {
        set before [group_arrival $pins]
        if {$before - $target <= 2 * $tolerance} continue
        set parent [$top getNet]
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
        set grandparent [[[$driver getInst] findITerm A] getNet]
        if {$grandparent eq "NULL" || [$grandparent getFirstOutput] eq "NULL"} continue
        set loads [llength [lsearch -all -inline [lmap iterm [$grandparent getITerms] {$iterm isInputSignal}] 1]]
        if {$loads >= $::env(CTS_CLUSTER) || [llength [$grandparent getBTerms]]} continue
        $top disconnect
        $top connect $grandparent
        estimate_parasitics -placement
        if {abs([group_arrival $pins] - $target) < abs($before - $target)} {
            incr promoted
        } else {
            $top disconnect
            $top connect $parent
            estimate_parasitics -placement
        }
    }

    # Early groups: a buffer in front of the top, of the size that comes
    # nearest the mean
    set index 0
    dict for {top pins} $groups {
        set before [group_arrival $pins]
        if {$target - $before <= $tolerance} continue
        set parent [$top getNet]
        set inst [$top getInst]
        set buffer [odb::dbInst_create $block [lindex $sizes 0] clock_balance_$index]
        set net [odb::dbNet_create $block clock_balance_${index}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        $top disconnect
        $top connect $net
        [$buffer findITerm X] connect $net
        lassign [$inst getLocation] x y
        place_buffer $block $buffer $x $y
        set best [list [expr {abs($before - $target)}] ""]
        foreach size $::env(CLOCK_GROUP_DELAYS) {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            set error [expr {abs([group_arrival $pins] - $target)}]
            if {$error < [lindex $best 0]} {
                set best [list $error $size]
            }
        }
        if {[lindex $best 1] eq ""} {
            $top disconnect
            $top connect $parent
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        } else {
            $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
            incr delayed
            incr index
        }
    }

    # Spread of the groups after
    set offsets {}
    dict for {top pins} $groups {
        set offset [expr {[group_arrival $pins] - $target}]
        lappend offsets $offset
        if {abs($offset) > 2 * $tolerance} {
            puts [format "cts: group of %s, %d registers, %+.3f ns" [[$top getInst] getName] [llength $pins] $offset]
        }
    }
    puts [format "cts: %d groups, %d a size up, %d a level up, %d with a delay buffer; offsets now %+.3f to %+.3f ns at slow" \
        [dict size $groups] $faster $promoted $delayed [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# ----------------------------------------------------------------------------
# Mean arrival
# ----------------------------------------------------------------------------
# The SoC's tree is balanced for a mean flop arrival (CLOCK_BALANCE) at each
# corner on sign-off's extraction, which reads the mean `offsets` off the
# wires of this session. Every flop hangs on one leaf and one level-2 buffer,
# so the mean is trimmed by their sizes: buffers of each stage of
# CLOCK_TRIM_STAGES take the next size up (an earlier mean) or down (a later
# one), evenly over the tree, in the number that brings the larger of the two
# corners' offsets lowest, until both stand within CLOCK_TRIM_TOLERANCE. A
# size moves the two corners by different amounts, so the trim aims at the
# least larger offset and not at one corner's zero. A leaf that would then
# drive its registers with more than CLOCK_LEAF_SLEW at the slow corner keeps
# its size.
proc balance_errors {flops offsets} {
    set errors {}
    foreach {corner target} $::env(CLOCK_BALANCE) {
        dict set errors $corner [expr {[mean_arrival $flops $corner] + [dict get $offsets $corner] - $target}]
    }
    return $errors
}

# Larger of the corners' offsets, with each offset moved by `share` of the
# change that all candidates of a stage make
proc balance_cost {errors changes share} {
    set cost 0.0
    dict for {corner error} $errors {
        set cost [expr {max($cost, abs($error + $share * [dict get $changes $corner]))}]
    }
    return $cost
}

# Share of a stage's candidates in [0, 1] whose change brings the larger
# offset lowest: the least of the piecewise-linear cost lies at an end, at a
# corner's zero or where two corners' offsets are equal and opposite.
proc balance_share {errors changes} {
    set shares {0.0 1.0}
    set corners [dict keys $errors]
    foreach a $corners {
        set ea [dict get $errors $a]
        set ca [dict get $changes $a]
        if {$ca != 0} {
            lappend shares [expr {-$ea / $ca}]
        }
        foreach b $corners {
            if {$a eq $b} continue
            set eb [dict get $errors $b]
            set cb [dict get $changes $b]
            if {$ca + $cb != 0} {
                lappend shares [expr {-($ea + $eb) / ($ca + $cb)}]
            }
            if {$ca - $cb != 0} {
                lappend shares [expr {-($ea - $eb) / ($ca - $cb)}]
            }
        }
    }
    set best 0.0
    foreach share $shares {
        if {$share < 0.0 || $share > 1.0} continue
        if {[balance_cost $errors $changes $share] < [balance_cost $errors $changes $best] - 1e-6} {
            set best $share
        }
    }
    return $best
}

proc leaf_slew {leaf} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [[[$leaf findITerm X] getNet] getName]]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc trim_clock_mean {block flops offsets} {
    foreach {stage names} $::env(CLOCK_TRIM_STAGES) {
        set errors [balance_errors $flops $offsets]
        set cost [balance_cost $errors {slow 0 fast 0} 0.0]
        if {$cost <= $::env(CLOCK_TRIM_TOLERANCE)} break
        set sizes [lmap name [split $names ,] {[ord::get_db] findMaster $name}]
        # Both directions are tried, and the one whose best share brings the
        # larger offset lowest is taken.
        set choice ""
        foreach step {1 -1} {
            set candidates {}
            foreach inst [$block getInsts] {
                set size [lsearch -exact $sizes [$inst getMaster]]
                if {[string match clock_*_${stage}_* [$inst getName]] && $size >= 0 &&
                    $size + $step >= 0 && $size + $step < [llength $sizes]} {
                    lappend candidates [list $inst [lindex $sizes $size] [lindex $sizes [expr {$size + $step}]]]
                }
            }
            set candidates [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates]
            if {![llength $candidates]} continue
            foreach entry $candidates {
                [lindex $entry 0] swapMaster [lindex $entry 2]
            }
            set moved [balance_errors $flops $offsets]
            foreach entry $candidates {
                [lindex $entry 0] swapMaster [lindex $entry 1]
            }
            set changes {}
            dict for {corner error} $errors {
                dict set changes $corner [expr {[dict get $moved $corner] - $error}]
            }
            set share [balance_share $errors $changes]
            set predicted [balance_cost $errors $changes $share]
            if {$share > 0.0 && $predicted < $cost && ($choice eq "" || $predicted < [lindex $choice 0])} {
                set choice [list $predicted $step $share $changes $candidates]
            }
        }
        if {$choice eq ""} {
            puts [format "clock trim: %s, no share of a size up or down lowers the larger offset %.3f ns" $stage $cost]
            continue
        }
        lassign $choice predicted step share changes candidates
        set count [expr {round($share * [llength $candidates])}]
        set taken 0
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $candidates [expr {int(($index + 0.5) * [llength $candidates] / double($count))}]] buffer from to
            $buffer swapMaster $to
            if {$stage eq "level1" && [leaf_slew $buffer] > $::env(CLOCK_LEAF_SLEW)} {
                $buffer swapMaster $from
            } else {
                incr taken
            }
        }
        set after [balance_errors $flops $offsets]
        puts [format "clock trim: %s, all %d a size %s would move the mean %+.3f ns slow, %+.3f fast; %d taken, offset now %+.3f slow, %+.3f fast" \
            $stage [llength $candidates] [expr {$step > 0 ? "up" : "down"}] [dict get $changes slow] [dict get $changes fast] \
            $taken [dict get $after slow] [dict get $after fast]]
    }
}

# Leaves whose wires slow the edge at their registers past CLOCK_LEAF_SLEW
# take the next size up.
proc repair_leaf_slew {block} {
    set sizes [lmap name $::env(CTS_LEAF_BUFFERS) {[ord::get_db] findMaster $name}]
    set changed 0
    foreach leaf [$block getInsts] {
        if {![string match clock_*_level1_* [$leaf getName]]} continue
        set size [lsearch -exact $sizes [$leaf getMaster]]
        if {$size < 0 || $size == [llength $sizes] - 1} continue
        if {[leaf_slew $leaf] > $::env(CLOCK_LEAF_SLEW)} {
            $leaf swapMaster [lindex $sizes [expr {$size + 1}]]
            incr changed
        }
    }
    return $changed
}

# ----------------------------------------------------------------------------
# Root chain
# ----------------------------------------------------------------------------
# The tree stage brings the mean to the balance point by a chain of at most
# two cells of CLOCK_ROOT_CELLS between the clk port and the root buffers,
# which moves every flop alike. Each chain is timed at the root's loads, and
# the one whose predicted offsets at both corners, less CLOCK_TREE_AIM, come
# out least is kept; one that would slow the root's input edge past
# CLOCK_LEAF_SLEW is not taken. The chain stands on the root's site beside
# the roots, fixed, and only chains that fit the room left there are tried.
proc root_of {block} {
    set port_net [[$block findBTerm clk] getNet]
    set roots {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend roots [$iterm getInst]
        }
    }
    if {![llength $roots]} {
        error "clock root: the clk port drives nothing"
    }
    return [list $port_net $roots]
}

proc build_root_chain {block port_net roots cells} {
    set net $port_net
    lassign [[odb::dbStringProperty_find $block clock_root_site] getValue] x y
    foreach root $roots {
        set x [expr {max($x, [lindex [$root getLocation] 0] + [[$root getMaster] getWidth])}]
    }
    set index 0
    foreach name $cells {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $name] clock_root_chain_$index]
        set next [odb::dbNet_create $block clock_root_chain_${index}_net]
        $next setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $next
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        set x [expr {$x + [[$cell getMaster] getWidth]}]
        set net $next
        incr index
    }
    foreach root $roots {
        [$root findITerm A] disconnect
        [$root findITerm A] connect $net
    }
}

proc remove_root_chain {block port_net roots} {
    for {set index 0} {[set cell [$block findInst clock_root_chain_$index]] ne "NULL"} {incr index} {
        set net [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
    foreach root $roots {
        [$root findITerm A] disconnect
        [$root findITerm A] connect $port_net
    }
}

# Room left on the root site for the chain
proc chain_room {block roots} {
    set used 0
    foreach root $roots {
        incr used [[$root getMaster] getWidth]
    }
    expr {round($::env(CLOCK_ROOT_ROOM) * [$block getDefUnits]) - $used}
}

proc trim_clock_root {block flops offsets} {
    lassign [root_of $block] port_net roots
    set loads {}
    foreach root $roots {
        foreach iterm [[[$root findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set errors [balance_errors $flops $offsets]
    foreach {corner aim} $::env(CLOCK_TREE_AIM) {
        dict set errors $corner [expr {[dict get $errors $corner] - $aim}]
        set start($corner) [mean_arrival $loads $corner]
    }
    # Chains that fit the room beside the roots
    set room [chain_room $block $roots]
    set width {}
    foreach name $::env(CLOCK_ROOT_CELLS) {
        dict set width $name [[[ord::get_db] findMaster $name] getWidth]
    }
    set options [list {}]
    foreach first $::env(CLOCK_ROOT_CELLS) {
        if {[dict get $width $first] <= $room} {
            lappend options [list $first]
        }
        foreach second $::env(CLOCK_ROOT_CELLS) {
            if {[dict get $width $first] + [dict get $width $second] <= $room} {
                lappend options [list $first $second]
            }
        }
    }
    # Wires are estimated again after each change, since a net whose pins
    # change loses its estimate.
    set best ""
    foreach option $options {
        build_root_chain $block $port_net $roots $option
        estimate_parasitics -placement
        set slew [get_property [get_pins [[lindex $roots 0] getName]/A] slew_max]
        set cost 0.0
        set predicted {}
        foreach corner [dict keys $errors] {
            set moved [expr {[dict get $errors $corner] + [mean_arrival $loads $corner] - $start($corner)}]
            dict set predicted $corner $moved
            set cost [expr {max($cost, abs($moved))}]
        }
        if {$slew <= $::env(CLOCK_LEAF_SLEW) && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $option $predicted]
        }
        remove_root_chain $block $port_net $roots
    }
    lassign $best cost option predicted
    build_root_chain $block $port_net $roots $option
    estimate_parasitics -placement
    puts [format "clock root: chain {%s} kept, predicted offset %+.3f ns slow, %+.3f ns fast before the aim" \
        [join $option " "] [expr {[dict get $predicted slow] + [dict get $::env(CLOCK_TREE_AIM) slow]}] \
        [expr {[dict get $predicted fast] + [dict get $::env(CLOCK_TREE_AIM) fast]}]]
}
