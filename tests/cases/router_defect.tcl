# ============================================================================
# router_defect.tcl  Final layout with one short for the flow gate
# ============================================================================
# Draws a 2 um piece of wire of a new net inside the first VDD strap on
# Metal5, at its west end and no wider than the strap, which the router's
# rule check reports as one short, and saves the layout as defect.odb in
# folder DEFECT_DIR. A piece that stands out of the strap can touch a
# signal wire beside it, and extraction then stops on that layout.

source flow/common.tcl

load_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set strap ""
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
            set strap $box
            break
        }
    }
    if {$strap ne ""} {
        break
    }
}
if {$strap eq ""} {
    error "no VDD strap on Metal5"
}

set x [$strap xMin]
set y [$strap yMin]
set net [odb::dbNet_create $block defect_short]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire [$strap getTechLayer] $x $y [expr {$x + 2 * $dbu}] [$strap yMax] STRIPE
puts "defect: short to VDD at ($x $y) on Metal5"

file mkdir $::env(DEFECT_DIR)
write_db [file join $::env(DEFECT_DIR) defect.odb]
