# ============================================================================
# scan.tcl  Scan flop swap, chain stitching and scan_en tree
# ============================================================================

# Scan twin of each functional flop
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc scan_twin {master} {
    set name [$master getName]
    if {![dict exists $::scan_twins $name]} {
        return ""
    }
    return [[ord::get_db] findMaster [dict get $::scan_twins $name]]
}

proc is_scan_flop {inst} {
    expr {[lsearch -exact [dict values $::scan_twins] [[$inst getMaster] getName]] >= 0}
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each flop is rebuilt on its scan twin under the same name and nets. SCE
# joins scan_en at once, and SCD waits for the chains.
proc swap_scan_flops {block} {
    set enable [port_net $block scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set region [$inst getRegion]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Flops are split into vertical strips of equal count, one a chain, in the
# order of their x. Each chain runs north through the west half of its strip
# and back south through the east half, in rows of alternating direction, so
# that both ends lie at the south edge.
proc serpentine {points band upward} {
    set rows {}
    foreach point $points {
        lassign $point x y
        dict lappend rows [expr {int(floor($y / $band))}] $point
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -real -index 0 [dict get $rows $key]]
        if {!$east} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set east [expr {!$east}]
    }
    return $order
}

proc stitch_scan_chains {block chains band} {
    set flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set start 0
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
        set strip [lrange $flops $start [expr {$start + $size - 1}]]
        incr start $size
        set half [expr {$size / 2}]
        set west [lrange $strip 0 [expr {$half - 1}]]
        set east [lrange $strip $half end]
        set order [concat [serpentine $west $band 1] [serpentine $east $band 0]]

        set previous [port_net $block "scan_in\[$chain\]"]
        foreach point $order {
            set inst [lindex $point 2]
            [$inst findITerm SCD] connect $previous
            set previous [output_net $block $inst Q]
        }
        connect_scan_out $block $chain $previous
        lappend lengths [llength $order]
    }
    puts "scan: $chains chains of [join $lengths { }] flops"
    return $lengths
}

proc signal_pins_used {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

# The RTL ties scan_out low, through one tie net that may be shared by all
# eight ports: each port gets a net of its own, driven by a buffer from the
# last flop of its chain, and the tie goes once nothing else reads it.
proc connect_scan_out {block chain net} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tie [$bterm getNet]
    if {$tie ne "NULL"} {
        $bterm disconnect
        if {[llength [$tie getBTerms]] == 0} {
            foreach iterm [$tie getITerms] {
                set inst [$iterm getInst]
                $iterm disconnect
                if {![signal_pins_used $inst]} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbNet_destroy $tie
        }
    }
    set out [odb::dbNet_create $block "scan_out_$chain"]
    $bterm connect $out
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    set bbox [$bterm getBBox]
    $buffer setLocation [$bbox xMin] [expr {[$bbox yMax] + 30 * [$block getDefUnits]}]
    $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# Every sink of scan_en (scan flops, clock gates' test enables and any other
# load) is collected through the buffers that synthesis left, and a tree is
# built anew: sinks are split at the median of their wider extent until a
# group fits the fanout, and each group gets a buffer at its centre.
proc scan_enable_sinks {net buffers_var} {
    upvar $buffers_var buffers
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend buffers $inst
            lappend sinks {*}[scan_enable_sinks [[$inst findITerm X] getNet] buffers]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc split_groups {points fanout} {
    if {[llength $points] <= $fanout} {
        return [list $points]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    # Halves in multiples of the fanout, so that groups come out full
    set groups [expr {([llength $points] + $fanout - 1) / $fanout}]
    set cut [expr {($groups / 2) * $fanout}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
                   [split_groups [lrange $sorted $cut end] $fanout]]
}

proc buffer_scan_enable {block fanout} {
    set root [port_net $block scan_en]
    set buffers {}
    set sinks [scan_enable_sinks $root buffers]
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    set master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]

    set points {}
    foreach iterm $sinks {
        $iterm disconnect
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
    }
    set level 0
    set added 0
    while {[llength $points] > $fanout} {
        incr level
        set next {}
        set index 0
        foreach group [split_groups $points $fanout] {
            set name "scan_en_tree_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach point $group {
                lassign $point x y iterm
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
            incr added
        }
        set points $next
    }
    foreach point $points {
        [lindex $point 2] connect $root
    }
    puts "scan: scan_en drives [llength $sinks] sinks through $added buffers in $level levels"
}
