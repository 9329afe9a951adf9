# ============================================================================
# clock_report.tcl  Clock arrival, skew and slew at registers and SRAMs
# ============================================================================

source flow/common.tcl
source flow/clock_balance.tcl
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)

# ----------------------------------------------------------------------------
# One corner, the stage's database and its wires
# ----------------------------------------------------------------------------
define_corners $corner
foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_db $build/$stage.odb
set ::clock_tree_built 1
load_rc
# The final layout has an extraction for each corner, as sign-off scales it.
# The balance point is a sign-off figure, so its check reads sign-off's own
# extraction, which put the mean 29 ps earlier than the flow's (run 037).
set spef [expr {$stage eq "finish" ? "$build/final.spef" : "$build/$stage.spef"}]
if {[info exists ::env(CLOCK_SPEF)]} {
    if {![file exists $::env(CLOCK_SPEF)]} {
        error "clock report: no extraction $::env(CLOCK_SPEF)"
    }
    set wires [list read_spef $::env(CLOCK_SPEF)]
} elseif {[file exists $spef.$corner]} {
    set wires [list read_spef $spef.$corner]
} elseif {[file exists $spef]} {
    set wires [list read_spef $spef]
} else {
    set wires [list estimate_parasitics -placement]
}
# The wires come before the SDC, which picks its port budgets' reference on
# them, and again after it, for its port loads.
{*}$wires
read_constraints_on_wires "clock report $corner"
{*}$wires

# ----------------------------------------------------------------------------
# Arrival and slew at every register and SRAM clock pin
# ----------------------------------------------------------------------------
# An arrival is taken midway between the early and the late edge, as the
# port budgets count it.
proc unit_of {name} {
    foreach {pattern unit} {
        {u_engine.u_regfile.gen_group\[*\].*} regfile
        {u_engine.*}                          engine
        {g_lane\[*\].u_lane.u_sram_*.u_macro} sram
        {u_tone_bank.*.u_macro}               sram
        {g_lane\[*\].*}                       lanes
        {u_egress.*}                          egress
        {u_forward.*}                         forward
        {u_reset.*}                           reset
    } {
        if {[string match $pattern $name]} {
            if {$unit eq "regfile"} {
                regexp {gen_group\[(\d+)\]} $name -> group
                return "regfile group $group"
            }
            if {$unit eq "lanes"} {
                regexp {^g_lane\[(\d+)\]} $name -> lane
                return "lane $lane"
            }
            return $unit
        }
    }
    return ingress
}

set arrivals {}
set slews {}
set flops {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    dict lappend arrivals [unit_of $name] $arrival
    dict set slews $name [get_property $pin slew_max_rise]
    if {![string match *u_macro $name]} {
        dict set flops $name $arrival
    }
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# Data ports in functional mode and the ends of the scan chains in shift
# mode; the mean is that of the flops, as the port budgets take it.
set port_flops {}
foreach cell [concat \
        [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $flops $name]} {
        dict set port_flops $name [dict get $flops $name]
    }
}

set values [dict values $flops]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set period [get_property [get_clocks clk] period]
set limit [expr {max(0.03 * $period, 0.5)}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set file [open $build/reports/clock_${stage}_$corner.rpt w]
puts $file "Clock arrival at $corner, stage $stage (ns)"
puts $file [format "%-18s %8s %8s %8s %8s %8s" Group Pins Least Mean Most Spread]
foreach unit [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $unit]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    puts $file [format "%-18s %8d %8.3f %8.3f %8.3f %8.3f" $unit [llength $times] $least \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $most [expr {$most - $least}]]
}

set worst ""
set offset 0.0
dict for {name time} $port_flops {
    if {abs($time - $mean) > $offset} {
        set offset [expr {abs($time - $mean)}]
        set worst $name
    }
}
set slowest [lindex [lsort -real -stride 2 -index 1 -decreasing $slews] 0]
set flop_skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
puts $file ""
puts $file [format "Mean flop arrival        %8.3f ns" $mean]
puts $file [format "Flop skew                %8.3f ns" $flop_skew]
puts $file [format "Port registers           %8d, farthest %.3f ns from the mean (limit %.3f): %s" \
    [dict size $port_flops] $offset $limit $worst]
puts $file [format "Largest clock pin slew   %8.1f ps at %s" [expr {[dict get $slews $slowest] * 1000}] $slowest]
close $file

# Register groups: the flops behind one clock gate or one ungated level-2
# buffer, against the mean of all flops
set block [ord::get_db_block]
set members {}
dict for {name time} $flops {
    set iterm [$block findITerm "$name/CLK"]
    if {$iterm eq "NULL"} {
        error "clock report: no clock pin $name/CLK"
    }
    set top [clock_group_top $iterm]
    set key [expr {$top eq "NULL" ? "port" : [[$top getInst] getName]}]
    dict lappend members $key $time
}
set file [open $build/reports/clock_groups_${stage}_$corner.rpt w]
puts $file [format "%-60s %6s %8s" Group Flops Offset]
set late 0.0
set early 0.0
foreach key [lsort [dict keys $members]] {
    set times [dict get $members $key]
    set group_offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    set late [expr {max($late, $group_offset)}]
    set early [expr {min($early, $group_offset)}]
    puts $file [format "%-60s %6d %+8.3f" $key [llength $times] $group_offset]
}
close $file
puts [format "clock %s %s: %d register groups from %+.3f to %+.3f ns of the mean, in reports/clock_groups_%s_%s.rpt" \
    $stage $corner [dict size $members] $early $late $stage $corner]

puts [format "clock %s %s: mean %.3f ns, flop skew %.3f ns, port registers within %.3f ns of the mean (limit %.3f), slew %.0f ps" \
    $stage $corner $mean $flop_skew $offset $limit [expr {[dict get $slews $slowest] * 1000}]]

# ----------------------------------------------------------------------------
# Balance point
# ----------------------------------------------------------------------------
# The SoC tree was balanced for the mean flop arrival of an earlier release,
# which this layout must keep within the tolerance.
if {[info exists ::env(CLOCK_BALANCE)] && [dict exists $::env(CLOCK_BALANCE) $corner]} {
    set reference [dict get $::env(CLOCK_BALANCE) $corner]
    set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
    set offset [expr {$mean - $reference}]
    set verdict [expr {abs($offset) <= $tolerance ? "pass" : "FAIL"}]
    puts [format "clock balance %s: mean %.3f ns, reference %.3f ns, offset %+.3f ns (tolerance %.3f) %s" \
        $corner $mean $reference $offset $tolerance $verdict]
    if {$verdict ne "pass"} {
        exit 1
    }
}
