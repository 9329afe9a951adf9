#!/bin/sh
# ============================================================================
# flow_check_bad.sh  Constraints with known faults for the flow gate
# ============================================================================
# Copies the constraints into folder $1. The functional file loses the
# forwarded products' output delays (unconstrained endpoints) and gains a
# delay on a port that does not exist (a constraint that matches nothing).
# The shift file's clock is cut from 40 ns to 2 ns (a shift-mode setup miss).
set -eu
mkdir -p "$1"
cp constraints/*.sdc "$1"/
grep -v "fwd_valid fwd_data" constraints/pde_func.sdc > "$1"/pde_func.sdc
echo 'set_input_delay 1.0 -clock clk [get_ports no_such_port]' >> "$1"/pde_func.sdc
sed -e 's/-period 40.0/-period 2.0/' constraints/pde_shift.sdc > "$1"/pde_shift.sdc
grep -q -- "-period 2.0" "$1"/pde_shift.sdc
