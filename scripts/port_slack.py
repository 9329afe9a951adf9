#!/usr/bin/env python3
# ============================================================================
# port_slack.py  Setup and hold slack of each port group at sign-off
# ============================================================================

import argparse
import fnmatch
import os
import sys

GROUPS = [
    ("tone_valid, tone_data", "in", ["tone_valid", "tone_data[*]"]),
    ("tone_ready", "out", ["tone_ready"]),
    ("result_valid, result_data", "out", ["result_valid", "result_data[*]"]),
    ("result_ready", "in", ["result_ready"]),
    ("fwd_valid, fwd_data", "out", ["fwd_valid", "fwd_data[*]"]),
    ("rst_n", "in", ["rst_n"]),
    ("scan_in", "in", ["scan_in[*]"]),
    ("scan_out", "out", ["scan_out[*]"]),
]
CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}


def fail(message):
    print(f"port_slack.py: {message}", file=sys.stderr)
    sys.exit(1)


# Worst slack at each port, from the timer's list of endpoint slacks: an
# input is the start of its path, an output the end.
def port_slacks(path, side):
    if not os.path.exists(path):
        fail(f"no timing list {path}")
    worst = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 7:
            fail(f"unparsed line in {path}: {line.strip()}")
        slack = float(fields[4])
        for name in (fields[5], fields[6]):
            if "/" not in name and "$" not in name:
                worst[name] = min(worst.get(name, slack), slack)
    return worst


parser = argparse.ArgumentParser(description="Setup and hold slack of each port group at sign-off")
parser.add_argument("report", help="sign-off output folder (build/signoff/pde)")
parser.add_argument("--mode", default="func")
arguments = parser.parse_args()

slacks = {}
for check, side in (("setup", "max"), ("hold", "min")):
    path = os.path.join(arguments.report, "timing", arguments.mode, CORNERS[check], "sta.tsv")
    slacks[check] = port_slacks(path, side)

rows = []
for title, direction, patterns in GROUPS:
    row = [title, direction]
    for check in ("setup", "hold"):
        found = [slack for name, slack in slacks[check].items()
                 if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)]
        if not found:
            fail(f"no {check} slack at {title}")
        row.append(f"{min(found):.3f} ns")
    rows.append(row)

header = ["Ports", "Dir", "Setup slack, slow", "Hold slack, fast"]
widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print(rule)
