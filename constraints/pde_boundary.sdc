# ============================================================================
# pde_boundary.sdc  Port drivers, loads and derates for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n scan_en scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {tone_valid tone_data[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports result_ready]

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
set_load 0.010 [get_ports {tone_ready scan_out[*]}]
set_load 0.020 [get_ports {result_valid result_data[*] fwd_valid fwd_data[*]}]
