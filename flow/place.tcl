# ============================================================================
# place.tcl  Global placement, scan stitching, repair, detailed placement
# ============================================================================

source flow/common.tcl
source flow/scan.tcl

load_stage floorplan
if {$::env(PLACEMENT_PERIOD) ne ""} {
    set ::placement_period $::env(PLACEMENT_PERIOD)
}
load_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# The register file's read cells and the microcode ROM, the logic in front of
# the fetched word, are dense tangles of small cells with many pins, so each
# keeps empty sites beside it. Packed at the engine's density, the ROM came
# out at about 80% in a corner and left the router's violations there.
# Routability-driven placement also swells cells where the global routes
# crowd.
set padded [get_cells $::env(PADDED_CELLS)]
foreach register $::env(PADDED_CONES) {
    set inputs [get_pins -of_objects [get_cells $register] -filter "direction == input"]
    lappend padded {*}[get_fanin -to $inputs -only_cells -trace_arcs all]
}
set_placement_padding -instances $padded -left $::env(PADDING_SITES) -right $::env(PADDING_SITES)
set placement_options [list -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)]
if {$::env(PLACE_ROUTABILITY)} {
    lappend placement_options -routability_driven
}

# scan_en is left alone here: its tree is built once the flops have places.
set_dont_touch [get_nets scan_en]
global_placement {*}$placement_options

# ----------------------------------------------------------------------------
# Scan chains and scan_en tree by location
# ----------------------------------------------------------------------------
stitch_scan_chains $block $::env(SCAN_CHAINS) [expr {round(20 * $dbu)}]
unset_dont_touch [get_nets scan_en]
buffer_scan_enable $block $::env(SCAN_FANOUT)
global_placement -incremental {*}$placement_options

# ----------------------------------------------------------------------------
# SRAM read registers at their pins
# ----------------------------------------------------------------------------
# The macro's clock-to-output takes most of the cycle at the slow corner, and
# its outputs drive little, so each register on an A_DOUT pin is put just
# outside the keep-out in front of its pin, where no buffer is needed
# between them. Legal placement then puts them on the nearest free sites.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set pinned 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2 > $middle ? [$box yMax] + $halo : [$box yMin] - $halo - $row_height}]
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {$register eq $sram || ![[$register getMaster] isSequential]} continue
            $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
            incr pinned
        }
    }
}
puts "place: $pinned SRAM read registers at their pins"

# ----------------------------------------------------------------------------
# Port buffers and tie cells
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer, and every tied pin a tie cell of
# its own: shared tie cells had driven the SRAMs' BIST pins and the unused
# reset pins over long nets, with slews of up to 3.8 ns. Each new cell joins
# the region of the cell that it drives (for an SRAM, that of its wrapper),
# or legal placement would move it out of every region.
proc region_of_load {block cell} {
    foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {$inst eq $cell} continue
            if {[$inst getRegion] ne "NULL"} {
                return [$inst getRegion]
            }
            set name [string map {\\ {}} [$inst getName]]
            foreach region [$block getRegions] {
                if {[string first "[$region getName]." $name] == 0} {
                    return $region
                }
            }
        }
    }
    lassign [$cell getLocation] x y
    return [region_at $block $x $y]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1
set joined 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [$inst getRegion] ne "NULL"} continue
    set region [region_of_load $block $inst]
    if {$region ne "NULL"} {
        $region addInst $inst
        incr joined
    }
}

# Synthesis and placement drive the tied pins through trees of buffers and
# inverters that span the die, and the tie repair leaves loads on shared ties
# where it finds no free row outside the regions. The trees and ties go, and
# every group of at most eight neighbouring pins (the kit's fanout limit)
# gets a tie of the level that the tree gave it, at the group's centre.
proc tied_loads {net level cells_var} {
    upvar $cells_var cells
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match $::env(TIE_BUFFERS) $master] || [string match $::env(TIE_INVERTERS) $master]} {
            lappend cells $inst
            set next [expr {[string match $::env(TIE_INVERTERS) $master] ? !$level : $level}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[tied_loads [$output getNet] $next cells]
                }
            }
        } else {
            lappend loads [list $iterm $level]
        }
    }
    return $loads
}

set ties [dict create 1 [list [[ord::get_db] findMaster $::env(TIE_HIGH)] L_HI] \
                      0 [list [[ord::get_db] findMaster $::env(TIE_LOW)] L_LO]]
set tied [dict create 1 {} 0 {}]
set old {}
foreach tie [$block getInsts] {
    set master [[$tie getMaster] getName]
    if {$master ni [list $::env(TIE_HIGH) $::env(TIE_LOW)]} continue
    set iterm [$tie findITerm [expr {$master eq $::env(TIE_HIGH) ? "L_HI" : "L_LO"}]]
    lappend old $tie
    if {[$iterm getNet] eq "NULL"} continue
    foreach entry [tied_loads [$iterm getNet] [expr {$master eq $::env(TIE_HIGH)}] old] {
        lassign $entry load level
        lassign [[$load getInst] getLocation] x y
        $load disconnect
        dict lappend tied $level [list $x $y $load]
    }
}
foreach cell $old {
    foreach other [$cell getITerms] {
        set net [$other getNet]
        $other disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $cell
}

# One tie for each group of at most eight neighbouring pins
set split 0
dict for {level points} $tied {
    lassign [dict get $ties $level] tie_master pin
    foreach group [split_groups $points $::env(SCAN_FANOUT)] {
        set copy [odb::dbInst_create $block $tie_master "tie_$split"]
        set net [odb::dbNet_create $block "tie_${split}_net"]
        [$copy findITerm $pin] connect $net
        set sum_x 0
        set sum_y 0
        foreach point $group {
            lassign $point x y load
            $load connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        set region [region_of_load $block $copy]
        if {$region ne "NULL"} {
            $region addInst $copy
        }
        incr split
    }
}
global_connect
puts "place: $joined port buffers joined their loads' regions, tied pins take $split ties"

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
save_stage place
report_stage place
run_hook post_place
