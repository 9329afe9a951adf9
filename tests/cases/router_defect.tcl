# ============================================================================
# router_defect.tcl  Final layout with one short for the flow gate
# ============================================================================
# Draws a 2 um piece of wire of a new net inside the first VDD strap on
# Metal5, which the router's rule check reports as one short, and saves the
# layout as defect.odb in folder DEFECT_DIR.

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

set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
set net [odb::dbNet_create $block defect_short]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire [$strap getTechLayer] [$strap xMin] $y [$strap xMax] [expr {$y + 2 * $dbu}] STRIPE
puts "defect: short to VDD at ([$strap xMin] $y) on Metal5"

file mkdir $::env(DEFECT_DIR)
write_db [file join $::env(DEFECT_DIR) defect.odb]
