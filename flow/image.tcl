# ============================================================================
# image.tcl  Layout picture from a stage's DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
