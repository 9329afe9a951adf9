# ============================================================================
# pde_func.sdc  Functional mode at 155 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Timing-driven placement may take a shorter period, which the flow's
# placement stage sets (flow/config.mk); every other reader takes 6.451 ns.
set clock_period 6.451
if {[info exists ::placement_period]} {
    set clock_period $::placement_period
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional operation: the scan flops take D and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pde_boundary.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers, so they follow
# the clock tree once it is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge: tone records from the modem
set_input_delay  {*}$outside -max 2.6 [get_ports {tone_valid tone_data[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {tone_valid tone_data[*]}]
set_output_delay {*}$outside -max 2.6 [get_ports tone_ready]
set_output_delay {*}$outside -min 0.0 [get_ports tone_ready]

# East edge: result packets to the fabric bridge
set_input_delay  {*}$outside -max 3.2 [get_ports result_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports result_ready]
set_output_delay {*}$outside -max 3.2 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {result_valid result_data[*]}]

# East edge: forwarded products
set_output_delay {*}$outside -max 2.9 [get_ports {fwd_valid fwd_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {fwd_valid fwd_data[*]}]

# South edge: reset and scan
set_input_delay  {*}$outside -max 3.2 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 3.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
