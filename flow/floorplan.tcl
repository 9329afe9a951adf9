# ============================================================================
# floorplan.tcl  Outline, SRAM rows, pins, regions, scan flops, grid
# ============================================================================

source flow/common.tcl
source flow/scan.tcl

load_libraries
read_verilog $build/synth.v
link_design $::env(TOP)
load_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Names as the netlist wrote them, without the database's escapes
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# ----------------------------------------------------------------------------
# Register file cones
# ----------------------------------------------------------------------------
# Each storage flop hands its register and bit to the read multiplexer cells
# that it feeds and to the write cells behind its D pin, and each read select
# learns the registers of the cells that it feeds. The plan groups the file
# by these sets.
proc trace_cone {start pins direction prefix} {
    set cone {}
    set queue {}
    foreach pin $pins {
        lappend queue [$start findITerm $pin]
    }
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
            if {[dict exists $cone $inst] || [[$inst getMaster] isSequential]} continue
            if {![string match $prefix [plain_name $inst]]} continue
            dict set cone $inst 1
            foreach next [$inst getITerms] {
                if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
                    lappend queue $next
                }
            }
        }
    }
    return [dict keys $cone]
}

set regfile_cells {u_engine.u_regfile.*}
set registers_of {}
set bits_of {}
foreach flop [$block getInsts] {
    if {![regexp {^u_engine\.u_regfile\..*\.gen_register\[(\d+)\]\.value\[(\d+)\]} [plain_name $flop] -> register bit]} continue
    foreach inst [concat [list $flop] [trace_cone $flop Q forward $regfile_cells] [trace_cone $flop D backward $regfile_cells]] {
        dict set registers_of [plain_name $inst] $register 1
        dict set bits_of [plain_name $inst] $bit 1
    }
}
foreach flop [$block getInsts] {
    if {![regexp {^u_engine\.u_sequencer\.(read|egress)_select\[} [plain_name $flop]]} continue
    set common ""
    foreach inst [trace_cone $flop Q forward $regfile_cells] {
        if {![dict exists $registers_of [plain_name $inst]]} continue
        set registers [dict keys [dict get $registers_of [plain_name $inst]]]
        if {$common eq ""} {
            set common $registers
            continue
        }
        set kept {}
        foreach register $common {
            if {$register in $registers} {
                lappend kept $register
            }
        }
        set common $kept
    }
    foreach register $common {
        dict set registers_of [plain_name $flop] $register 1
    }
}

# ----------------------------------------------------------------------------
# Cell areas for the plan
# ----------------------------------------------------------------------------
# Each flop is counted at the size of its scan twin, which it takes below.
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain_name $inst]
    if {[$master isBlock]} {
        lappend macros [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f}} \
            $name [$master getName] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set registers [expr {[dict exists $registers_of $name] ? [dict keys [dict get $registers_of $name]] : {}}]
    set bits [expr {[dict exists $bits_of $name] ? [dict keys [dict get $bits_of $name]] : {}}]
    lappend cells [format {{"name": "%s", "area": %.4f, "registers": [%s], "bits": [%s]}} $name \
        [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}] \
        [join $registers {, }] [join $bits {, }]]
}
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [format {{"name": "%s", "direction": "%s"}} [$bterm getName] [$bterm getIoType]]
}

set settings {}
foreach key {lanes utilization placed_growth aspect core_margin macro_halo row_min_width region_density regfile_density engine_density pin_pitch scan_chains footprint} {
    set value [expr {[info exists ::env([string toupper $key])] ? $::env([string toupper $key]) : ""}]
    lappend settings [format {"%s": "%s"} $key $value]
}
set file [open $build/floorplan_input.json w]
puts $file "{\"settings\": {[join $settings {, }]},"
puts $file " \"macros\": \[[join $macros ",\n  "]\],"
puts $file " \"ports\": \[[join $ports ",\n  "]\],"
puts $file " \"cells\": \[[join $cells ",\n  "]\]}"
close $file

puts [exec python3 flow/floorplan.py $build/floorplan_input.json $build/floorplan.json $build/floorplan_plan.tcl]
source $build/floorplan_plan.tcl

# ----------------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------------
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# Tracks on the cells' own grid (0.48 across, 0.42 along the rows)
make_tracks Metal1    -x_offset 0    -x_pitch 0.48 -y_offset 0    -y_pitch 0.42
make_tracks Metal2    -x_offset 0    -x_pitch 0.48 -y_offset 0    -y_pitch 0.42
make_tracks Metal3    -x_offset 0    -x_pitch 0.48 -y_offset 0    -y_pitch 0.42
make_tracks Metal4    -x_offset 0    -x_pitch 0.48 -y_offset 0    -y_pitch 0.42
make_tracks Metal5    -x_offset 0    -x_pitch 0.48 -y_offset 0    -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops $block

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------
set by_name {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set by_name [plain_name $inst] $inst
    }
}
foreach place $macro_places {
    lassign $place name x y orient
    set inst [dict get $by_name $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER) && [$inst getPlacementStatus] ne "FIRM"} {
        error "SRAM [$inst getName] has no place in the plan"
    }
}

# Keep-outs around the SRAMs and over the channels between them
foreach area $keepouts {
    lassign $area x1 y1 x2 y2
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 40

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
foreach place $pin_places {
    lassign $place name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# A kept footprint gives each pin's centre, which must come out exactly
set moved 0
foreach place $pin_places {
    lassign $place name layer x y
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$::env(FOOTPRINT) ne "" && ($centre_x != round($x * $dbu) || $centre_y != round($y * $dbu))} {
        puts "floorplan: pin $name at [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}], footprint $x $y"
        incr moved
    }
}
if {$moved} {
    error "floorplan: $moved pins are off the footprint"
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Soft fences: members stay inside, and buffers and other cells may enter.
# The register file's cells go by the plan's own list, the rest by name.
set assigned {}
foreach {region names} $region_cells {
    foreach name $names {
        dict set assigned $name $region
    }
}
set members {}
foreach plan $region_plan {
    lassign $plan name areas patterns
    if {![llength $areas]} {
        dict set members $name [list "" $patterns 0]
        continue
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach area $areas {
        lassign $area x1 y1 x2 y2
        odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    }
    dict set members $name [list $region $patterns 0]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [plain_name $inst]
    set best ""
    set length 0
    dict for {region entry} $members {
        foreach pattern [lindex $entry 1] {
            if {[string match $pattern $name] && [string length $pattern] > $length} {
                set best $region
                set length [string length $pattern]
            }
        }
    }
    if {[dict exists $assigned $name]} {
        set best [dict get $assigned $name]
    }
    if {$best ne "" && [lindex [dict get $members $best] 0] ne ""} {
        [lindex [dict get $members $best] 0] addInst $inst
        dict set members $best [lreplace [dict get $members $best] 2 2 [expr {[lindex [dict get $members $best] 2] + 1}]]
    }
}
dict for {name entry} $members {
    if {[lindex $entry 0] ne ""} {
        puts "region $name: [lindex $entry 2] cells"
    }
}

# ----------------------------------------------------------------------------
# Clock root site
# ----------------------------------------------------------------------------
# The clk pin lies under a lane SRAM's keep-out, so the root buffer gets a
# site of its own: the row position nearest the pin that no keep-out or
# region covers, with CLOCK_ROOT_ROOM of free row for the root and a trim
# cell beside it. The tree stage fixes the root there, where legal placement
# cannot move it.
proc free_spans {low high obstacles} {
    set spans [list [list $low $high]]
    foreach obstacle [lsort -integer -index 0 $obstacles] {
        lassign $obstacle left right
        set next {}
        foreach span $spans {
            lassign $span from to
            if {$right <= $from || $left >= $to} {
                lappend next $span
                continue
            }
            if {$left > $from} {
                lappend next [list $from $left]
            }
            if {$right < $to} {
                lappend next [list $right $to]
            }
        }
        set spans $next
    }
    return $spans
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set room [expr {round($::env(CLOCK_ROOT_ROOM) * $dbu)}]
set boxes {}
foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
}
foreach region [$block getRegions] {
    lappend boxes {*}[$region getBoundaries]
}
set root_site {}
set nearest {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set obstacles {}
    foreach box $boxes {
        if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]} {
            lappend obstacles [list [$box xMin] [$box xMax]]
        }
    }
    foreach span [free_spans [$row_box xMin] [$row_box xMax] $obstacles] {
        lassign $span from to
        if {$to - $from < $room} continue
        set x [expr {min(max($pin_x - $room / 2, $from), $to - $room)}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
        if {$x < $from} {
            incr x $site_width
        }
        if {$x + $room > $to} continue
        set distance [expr {abs($x + $room / 2 - $pin_x) + abs([$row_box yMin] - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set root_site [list $x [$row_box yMin]]
        }
    }
}
if {$root_site eq ""} {
    error "floorplan: no free row for the clock root"
}
odb::dbStringProperty_create $block clock_root_site $root_site
lassign $root_site x y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set room_box [odb::dbBlockage_create $block $x $y [expr {$x + $room}] [expr {$y + $row_height}]]
$room_box setSoft
puts [format "floorplan: clock root site at (%.2f, %.2f) um, %.1f um from the clk pin" \
    [expr {[lindex $root_site 0] / double($dbu)}] [expr {[lindex $root_site 1] / double($dbu)}] \
    [expr {$nearest / double($dbu)}]]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/pdn.tcl

save_stage floorplan
