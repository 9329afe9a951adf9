#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  Build the top-level testbench and run its tests
# ============================================================================
# Usage: tests/run_bench.sh [-b BUILD] [-l LANES] [-r "RTL FILES"] [PLUSARGS ...]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=/var/cache/pde-build/bench/run
lanes=""
rtl_files=""

while getopts "b:l:r:h" option; do
    case $option in
        b) build=$OPTARG ;;
        l) lanes=$OPTARG ;;
        r) rtl_files=$OPTARG ;;
        *) sed -n '5p' "$0"; exit 2 ;;
    esac
done
shift $((OPTIND - 1))

cd "$root"

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------

default_runs=(
    "+test=smoke"
    "+test=workload"
    "+test=config"
    "+test=gaps"
    "+test=fewpaths"
    "+test=saturation"
    "+test=stalls +seed=1"
    "+test=stalls +seed=2"
    "+test=reset"
    "+test=reset +seed=5 +verilator+rand+reset+2"
    "+test=reset_traffic"
    "+test=reset_start +verilator+rand+reset+2"
)
period=6.451
bench_files="tb/pde_tb.sv"
bench_top=pde_tb
runs=("${default_runs[@]}")

if [ -f design.json ]; then
    mapfile -t design < <(python3 - <<'EOF'
import json
design = json.load(open("design.json"))
bench = design.get("bench") or {}
clocks = design.get("clocks") or [{}]
print(" ".join(design.get("files") or []))
print(" ".join(bench.get("files") or []))
print(bench.get("top") or "")
print(clocks[0].get("period_ns") or "")
for entry in bench.get("plusargs") or []:
    print(entry)
EOF
)
    [ -z "$rtl_files" ] && rtl_files=${design[0]}
    [ -n "${design[1]}" ] && bench_files=${design[1]}
    [ -n "${design[2]}" ] && bench_top=${design[2]}
    [ -n "${design[3]}" ] && period=${design[3]}
    if [ ${#design[@]} -gt 4 ]; then
        runs=("${design[@]:4}")
    fi
fi
[ -z "$rtl_files" ] && rtl_files=$(ls rtl/*.sv)
[ $# -gt 0 ] && runs=("$@")

mkdir -p "$build"

# The bench may not override LANES, so another value builds a copy of the top
if [ -n "$lanes" ]; then
    mkdir -p "$build/src"
    sed -E "s/(parameter[^;]*\bLANES[[:space:]]*=[[:space:]]*)[0-9]+/\1$lanes/" rtl/pde.sv > "$build/src/pde.sv"
    grep -q "LANES[[:space:]]*=[[:space:]]*$lanes" "$build/src/pde.sv" || { echo "cannot set LANES in rtl/pde.sv"; exit 1; }
    rtl_files=$(echo "$rtl_files" | sed "s#rtl/pde.sv#$build/src/pde.sv#")
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

start=$(date +%s)
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -O1 \
    --top-module "$bench_top" --Mdir "$build/obj" -o bench \
    $rtl_files $bench_files $models > "$build/build.log" 2>&1 || {
    grep -m 20 '%Error' "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
}
echo "built in $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
    name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
    log="$build/run.$name.log"
    run_start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/bench" $entry "+period_ns=$period" > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    if [ "$verdict" != "BENCH PASS" ] || grep -q '%Error' "$log"; then
        failed=$((failed + 1))
        printf '%-50s FAIL %6.2f s  %s\n' "$entry" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log" || tail -n 1 "$log")"
    else
        printf '%-50s PASS %6.2f s\n' "$entry" "$seconds"
    fi
    grep '^FIGURE' "$log" | sed 's/^/    /' || true
done
printf 'total %.1f s, %d of %d runs failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
