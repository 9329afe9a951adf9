# ============================================================================
# pdn.tcl  Power grid: Metal1 rails, SRAM Metal5 grid, TopMetal1 straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro$} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins. TopMetal2 stays empty for
# the SoC, which also keeps the kit's wide-line spacing rule (TM2.bR) out of
# this block.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs bring VDD!, VDDARRAY! and VSS! on Metal4, upright in a row SRAM.
# Metal5 straps cross them and meet the TopMetal1 straps above.
define_pdn_grid -macro -name sram -cells $::env(SRAM_MASTER) -orient {R0 MX} \
    -grid_over_boundary -voltage_domains Core -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 9.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# A turned SRAM brings them across, so the TopMetal1 straps cross them and
# reach down to Metal4 directly.
define_pdn_grid -macro -name sram_turned -cells $::env(SRAM_MASTER) -orient {R90 R270} \
    -grid_over_boundary -voltage_domains Core -halo {1 1 1 1}
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen
