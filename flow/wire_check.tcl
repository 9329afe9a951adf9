# ============================================================================
# wire_check.tcl  Wire capacitance of sampled nets by parasitics source
# ============================================================================

source flow/common.tcl
set source $::env(WIRE_SOURCE)
set spacing $::env(WIRE_SAMPLE)

# ----------------------------------------------------------------------------
# Stage and wires
# ----------------------------------------------------------------------------
# Global-route estimates read the routes saved at the end of global route;
# placement estimates and the extraction read the routed layout before its
# repair.
if {$source eq "global_route"} {
    load_stage global_route
} else {
    load_stage route
}
set ::clock_tree_built 1
load_rc
switch $source {
    global_route {
        estimate_parasitics -global_routing -spef_file $build/wire_global_route.spef
    }
    placement {
        estimate_parasitics -placement -spef_file $build/wire_placement.spef
    }
    extracted {
        extract_for_timing $build/wire_check.spef
    }
    default {
        error "wire check: unknown source $source"
    }
}
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Sample
# ----------------------------------------------------------------------------
# Every WIRE_SAMPLE-th signal net by name with a driver and a load; clock
# and supply nets are left out.
set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
}
set names [lsort $names]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set file [open $build/reports/wire_$source.csv w]
puts $file "net,pins,slow_ff,fast_ff"
set count 0
for {set index 0} {$index < [llength $names]} {incr index $spacing} {
    set name [lindex $names $index]
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} continue
    set pins [get_pins -quiet -of_objects $net]
    if {[llength [lsearch -all -inline [lmap pin $pins {sta::is_clock $pin}] 1]]} continue
    set pins [expr {[llength $pins] + [llength [get_ports -quiet -of_objects $net]]}]
    puts $file [format "%s,%d,%.4f,%.4f" $name $pins \
        [expr {[$net wire_capacitance $slow max] * 1e15}] [expr {[$net wire_capacitance $fast max] * 1e15}]]
    incr count
}
close $file
puts "wires: $source, $count nets sampled of [llength $names], reports/wire_$source.csv"
