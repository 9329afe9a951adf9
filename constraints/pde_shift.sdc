# ============================================================================
# pde_shift.sdc  Scan shift mode at 25 MHz, scan_en timed
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

source [file join [file dirname [info script]] pde_boundary.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# South edge: reset and scan
# scan_en carries no case analysis here. It switches between shift and
# capture at the shift clock, so its tree into every scan flop and clock gate
# must meet the same budget as scan_in.
set_input_delay  {*}$outside -max 16.0 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

# West edge: tone records from the modem
set_input_delay  {*}$outside -max 16.0 [get_ports {tone_valid tone_data[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {tone_valid tone_data[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports tone_ready]
set_output_delay {*}$outside -min 0.0  [get_ports tone_ready]

# East edge: result packets and forwarded products
set_input_delay  {*}$outside -max 16.0 [get_ports result_ready]
set_input_delay  {*}$outside -min 0.0  [get_ports result_ready]
set_output_delay {*}$outside -max 16.0 [get_ports {result_valid result_data[*] fwd_valid fwd_data[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {result_valid result_data[*] fwd_valid fwd_data[*]}]
