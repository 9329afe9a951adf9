# ============================================================================
# pde_shift.sdc  Scan shift mode at 25 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds scan_en high: every scan flop takes SCD, so the chains are the
# only register-to-register paths, and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] pde_boundary.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs  [get_ports {rst_n scan_en scan_in[*] tone_valid tone_data[*] result_ready}]
set outputs [get_ports {scan_out[*] tone_ready fwd_valid fwd_data[*] result_valid result_data[*]}]

set_input_delay  {*}$outside -max 16.0 $inputs
set_input_delay  {*}$outside -min 0.0  $inputs
set_output_delay {*}$outside -max 16.0 $outputs
set_output_delay {*}$outside -min 0.0  $outputs
