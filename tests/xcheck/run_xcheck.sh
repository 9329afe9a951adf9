#!/usr/bin/env bash
# ============================================================================
# run_xcheck.sh  Four-state reset check of the RTL top
# ============================================================================
# Usage: tests/xcheck/run_xcheck.sh [-l LANES] [-s SEED] [-c CYCLES] [-r RESET_CYCLES] [-x FAULT] [-t SECONDS] [-j THREADS] [-b BUILD]

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=/var/cache/pde-build/checks/xcheck
lanes=""
seed=1
cycles=24000
reset_cycles=16
fault=""
seconds=600
threads=4

while getopts "l:s:c:r:x:t:j:b:h" option; do
    case $option in
        l) lanes=$OPTARG ;;
        s) seed=$OPTARG ;;
        c) cycles=$OPTARG ;;
        r) reset_cycles=$OPTARG ;;
        x) fault=$OPTARG ;;
        t) seconds=$OPTARG ;;
        j) threads=$OPTARG ;;
        b) build=$OPTARG ;;
        *) sed -n '5p' "$0"; exit 2 ;;
    esac
done

fail() {
    echo "XCHECK FAIL $*"
    exit 1
}

cd "$root" || fail "no checkout at $root"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$root/tests/models/sg13g2_slgcp_1.v"
)
bench="$root/tests/xcheck/pde_xcheck_tb.sv"

for file in "${models[@]}" "$bench" "$root/tools/simulate.sh" "$root/design.json"; do
    [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$build" || fail "cannot make $build"
filelist="$build/files.f"
python3 - "$root" > "$filelist" <<'EOF' || fail "cannot read the RTL file list from design.json"
import json
import os
import sys
root = sys.argv[1]
design = json.load(open(os.path.join(root, "design.json")))
files = design["files"]
if not files:
    sys.exit("design.json lists no RTL files")
for name in files:
    path = os.path.join(root, name)
    if not os.path.isfile(path):
        sys.exit("missing " + path)
    print(path)
EOF
printf '%s\n' "${models[@]}" "$bench" >> "$filelist"

# The bench may not override LANES, so another value builds a copy of the top
if [ -n "$lanes" ]; then
    sed -E "s/(parameter[^;]*\bLANES[[:space:]]*=[[:space:]]*)[0-9]+/\1$lanes/" rtl/pde.sv > "$build/pde.sv"
    grep -q "LANES[[:space:]]*=[[:space:]]*$lanes\b" "$build/pde.sv" || fail "cannot set LANES in rtl/pde.sv"
    sed -i "s#^$root/rtl/pde.sv\$#$build/pde.sv#" "$filelist"
    grep -q "^$build/pde.sv\$" "$filelist" || fail "rtl/pde.sv is not in the file list"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
log="$build/xcheck.log"
plusargs=("+seed=$seed" "+cycles=$cycles" "+reset_cycles=$reset_cycles")
[ -n "$fault" ] && plusargs+=("+fault=$fault")

THREADS=$threads timeout "$seconds" "$root/tools/simulate.sh" "$build/work" "$filelist" pde_xcheck_tb "$seed" \
    "${plusargs[@]}" > "$log" 2>&1
status=$?

grep -E '^(edges|rst_n high|tone_ready high|records accepted|result_valid first)' "$log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A pass needs the bench's own pass line and a clean exit, so that an
# assertion failure, a crash or a time-out also fails the check.
verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$log" | tail -n 1)
case $status in
    0) ;;
    124) fail "simulation timed out after $seconds s, see $log" ;;
    *)
        if [[ $verdict == "XCHECK FAIL"* ]]; then
            echo "$verdict"
            exit 1
        fi
        grep -i -m 5 -A 1 'error' "$log" || tail -n 3 "$log"
        [ "$verdict" = "XCHECK PASS" ] && echo "the control outputs stayed known, but the simulation reported errors"
        fail "simulation exited with $status, see $log"
        ;;
esac
[ "$verdict" = "XCHECK PASS" ] || fail "no verdict from the bench, see $log"
echo "XCHECK PASS"
