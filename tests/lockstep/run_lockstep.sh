#!/usr/bin/env bash
# ============================================================================
# run_lockstep.sh  Lockstep simulation of the RTL against release 1.1
# ============================================================================
# Usage: tests/lockstep/run_lockstep.sh [-b BUILD] [-p PATCH] [-j THREADS] [-t SECONDS] [-q]

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=/var/cache/pde-build/lockstep/run
fault=""
threads=4
seconds=300
quick=0

while getopts "b:p:j:t:qh" option; do
    case $option in
        b) build=$OPTARG ;;
        p) fault=$OPTARG ;;
        j) threads=$OPTARG ;;
        t) seconds=$OPTARG ;;
        q) quick=1 ;;
        *) sed -n '5p' "$0"; exit 2 ;;
    esac
done

fail() {
    echo "LOCKSTEP FAIL $*"
    exit 1
}

cd "$root" || fail "no checkout at $root"
[ -z "$fault" ] || fault=$(cd "$(dirname "$fault")" && pwd)/$(basename "$fault")

# Release 1.1 is exactly rtl/ at this commit
release=06739f0
prefix=r11_

# ----------------------------------------------------------------------------
# Release 1.1 sources
# ----------------------------------------------------------------------------
command -v git > /dev/null || fail "git not found, release 1.1 cannot be read"
git rev-parse --verify --quiet "$release^{commit}" > /dev/null \
    || fail "commit $release (release 1.1) is not in the repository at $root"

rm -rf "$build/release" "$build/current" || fail "cannot clear $build"
mkdir -p "$build/release" "$build/current" || fail "cannot make $build"

git show "$release:design.json" > "$build/release/design.json" || fail "cannot read design.json of $release"
python3 - "$release" "$build/release" "$prefix" <<'EOF' > "$build/release.f" || fail "cannot extract and rename release 1.1"
import json
import os
import re
import subprocess
import sys

release, folder, prefix = sys.argv[1:4]
files = json.load(open(os.path.join(folder, "design.json")))["files"]
if not files:
    sys.exit("design.json of %s lists no RTL files" % release)

sources = {}
for name in files:
    result = subprocess.run(["git", "show", "%s:%s" % (release, name)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("cannot read %s at %s: %s" % (name, release, result.stderr.strip()))
    sources[name] = result.stdout

# Every module and package of the release gets the prefix, at its
# declaration and at every use, so the two designs share no name.
declaration = re.compile(r"^\s*(?:module|package|interface)\s+(\w+)", re.M)
names = set()
for text in sources.values():
    if "`include" in text:
        sys.exit("the release RTL includes files, which would come from the current tree")
    names.update(declaration.findall(text))
if "pde" not in names:
    sys.exit("no module pde in the release RTL")
word = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

for name, text in sources.items():
    path = os.path.join(folder, prefix + os.path.basename(name))
    renamed = word.sub(lambda match: prefix + match.group(1), text)
    left = [found for found in declaration.findall(renamed) if not found.startswith(prefix)]
    if left:
        sys.exit("%s still declares %s" % (name, ", ".join(left)))
    open(path, "w").write(renamed)
    print(path)
EOF
echo "release 1.1: $(wc -l < "$build/release.f") files from $release, modules and packages renamed to $prefix*"

# ----------------------------------------------------------------------------
# Current sources
# ----------------------------------------------------------------------------
python3 - "$root" "$build/current" > "$build/current.f" <<'EOF' || fail "cannot read the RTL file list from design.json"
import json
import os
import shutil
import sys

root, folder = sys.argv[1:3]
files = json.load(open(os.path.join(root, "design.json")))["files"]
if not files:
    sys.exit("design.json lists no RTL files")
for name in files:
    path = os.path.join(root, name)
    if not os.path.isfile(path):
        sys.exit("missing " + path)
    os.makedirs(os.path.join(folder, os.path.dirname(name)), exist_ok=True)
    shutil.copy(path, os.path.join(folder, name))
    print(os.path.join(folder, name))
EOF

# A deliberate fault goes into the copy, never into rtl/
if [ -n "$fault" ]; then
    [ -f "$fault" ] || fail "missing $fault"
    patch -s -p1 -d "$build/current" < "$fault" || fail "cannot apply $fault"
    echo "applied $(basename "$fault")"
fi

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$root/tests/models/sg13g2_slgcp_1.v"
)
bench="$root/tests/lockstep/pde_lockstep_tb.sv"
for file in "${models[@]}" "$bench"; do
    [ -f "$file" ] || fail "missing $file"
done

ls "$root"/tests/cases/*.rec > "$build/records.list" 2> /dev/null || fail "no record files in tests/cases"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Fields: lanes, seed, idle tone_data random (1) or held (0), random start
# state (1), longest gap between random resets
runs=(
    "4 1 0 0 40000"
    "4 2 1 0 20000"
    "4 3 0 1 60000"
    "4 4 1 1 30000"
    "2 5 1 1 40000"
    "1 6 0 1 60000"
)
[ "$quick" -eq 1 ] && runs=("4 1 1 0 40000")

start=$(date +%s)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# One model for each lanes value, built in turn, each with all threads. The
# kit's SRAM model and the gate model serve both designs. The compiler's
# optimization is kept low, because it costs more build time than it saves
# in runs of a few seconds.
mapfile -t lanes_list < <(printf '%s\n' "${runs[@]}" | cut -d' ' -f1 | sort -un)
for lanes in "${lanes_list[@]}"; do
    model="$build/lanes$lanes"
    mkdir -p "$model"
    # shellcheck disable=SC2046
    timeout "$seconds" verilator --binary --timing --timescale 1ns/1ps -j "$threads" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique -O2 -GLANES="$lanes" \
        -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O0" \
        --top-module pde_lockstep_tb --Mdir "$model/obj" -o lockstep \
        $(cat "$build/current.f") $(cat "$build/release.f") "${models[@]}" "$bench" \
        > "$model/build.log" 2>&1 || {
        grep -m 20 '%Error' "$model/build.log"
        fail "build with $lanes lanes failed, see $model/build.log"
    }
done
echo "built in $(( $(date +%s) - start )) s"

pids=()
logs=()
for entry in "${runs[@]}"; do
    read -r lanes seed idle random_start gap <<< "$entry"
    log="$build/run.lanes$lanes.seed$seed.log"
    arguments=("+list=$build/records.list" "+seed=$seed" "+idle_random=$idle" "+reset_gap=$gap")
    [ "$random_start" -eq 1 ] && arguments+=("+random_start=1" "+verilator+seed+$seed" "+verilator+rand+reset+2")
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
        wait -n
    done
    timeout "$seconds" "$build/lanes$lanes/obj/lockstep" "${arguments[@]}" > "$log" 2>&1 &
    pids+=($!)
    logs+=("$log")
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A run passes only with its own pass line and a clean exit, so that a
# crash or a time-out also fails the check.
failed=0
cycles=0
procedures=0
results=0
for i in "${!pids[@]}"; do
    wait "${pids[$i]}"
    status=$?
    log=${logs[$i]}
    verdict=$(grep -m 1 -E '^LOCKSTEP (PASS|FAIL)' "$log")
    name=$(basename "$log" .log)
    name=${name#run.}
    if [ "$status" -eq 0 ] && [[ $verdict == "LOCKSTEP PASS"* ]] && ! grep -q '%Error' "$log"; then
        read -r run_cycles run_procedures run_results < <(echo "$verdict" | sed -E 's/[^0-9]+/ /g')
        cycles=$((cycles + run_cycles))
        procedures=$((procedures + run_procedures))
        results=$((results + run_results))
        printf '%-18s PASS  %s\n' "$name" "${verdict#LOCKSTEP PASS }"
    else
        failed=$((failed + 1))
        [ "$status" -eq 124 ] && verdict="timed out after $seconds s"
        [ -z "$verdict" ] && verdict="no verdict, exit $status"
        printf '%-18s FAIL  %s\n' "$name" "$verdict"
        grep -m 2 -E '^(LOCKSTEP MISMATCH|inputs:)' "$log" | sed 's/^/    /'
        grep -m 3 '%Error' "$log" | sed 's/^/    /'
    fi
done

seconds_taken=$(( $(date +%s) - start ))
if [ "$failed" -gt 0 ]; then
    echo "LOCKSTEP FAIL $failed of ${#pids[@]} runs, cycles $cycles, procedures $procedures, results $results in passed runs ($seconds_taken s)"
    exit 1
fi
echo "LOCKSTEP PASS ${#pids[@]} runs, cycles $cycles, procedures $procedures, results $results ($seconds_taken s)"
