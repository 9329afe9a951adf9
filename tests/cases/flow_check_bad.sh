#!/bin/sh
# ============================================================================
# flow_check_bad.sh  Constraints with known faults for the flow gate
# ============================================================================
# Copies the constraints into folder $1 and removes the forwarded products'
# output delays from the functional file (unconstrained endpoints), then adds
# a delay on a port that does not exist (a constraint that matches nothing).
set -eu
mkdir -p "$1"
cp constraints/*.sdc "$1"/
grep -v "fwd_valid fwd_data" constraints/pde_func.sdc > "$1"/pde_func.sdc
echo 'set_input_delay 1.0 -clock clk [get_ports no_such_port]' >> "$1"/pde_func.sdc
