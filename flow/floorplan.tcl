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
    lappend cells [format {{"name": "%s", "area": %.4f}} $name \
        [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]]
}
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [format {{"name": "%s", "direction": "%s"}} [$bterm getName] [$bterm getIoType]]
}

set settings {}
foreach key {lanes utilization aspect core_margin macro_halo row_min_width region_density engine_density pin_pitch scan_chains} {
    lappend settings [format {"%s": "%s"} $key $::env([string toupper $key])]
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

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Soft fences: members stay inside, and buffers and other cells may enter.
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
# Power grid
# ----------------------------------------------------------------------------
source flow/pdn.tcl

save_stage floorplan
