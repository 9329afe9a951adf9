#!/bin/sh
# ============================================================================
# check_tools.sh  Synthesis, layout, simulation and equivalence tools present
# ============================================================================
set -eu

for tool in gatesyn laypnr poppy eqcheck; do
    command -v "$tool" >/dev/null 2>&1 || { echo "$tool is not installed"; exit 1; }
done
