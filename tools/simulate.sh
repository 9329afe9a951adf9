#!/usr/bin/env bash
# ============================================================================
# simulate.sh  Four-state simulation of a file list
# ============================================================================
# Usage: tools/simulate.sh WORK FILELIST TOP SEED [+PLUSARG ...]

set -euo pipefail

if [ $# -lt 4 ]; then
    sed -n '5p' "$0"
    exit 2
fi
work=$1
filelist=$2
top=$3
seed=$4
shift 4

command -v "${SIMULATOR:-poppy}" > /dev/null || { echo "simulator ${SIMULATOR:-poppy} not found"; exit 127; }
mkdir -p "$work"

# The SRAM model's hold checks cannot hold in a zero-delay run, and its
# notifiers would then corrupt the array, so specify blocks are left out.
exec "${SIMULATOR:-poppy}" sim -f "$filelist" --top "$top" --seed "$seed" \
    --timescale 1ns/1ps -nospecify \
    --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" \
    --cache "$work/cache" "$@"
