#!/usr/bin/env python3
# ============================================================================
# check_flow.py  Judge a stage's facts against the pending list
# ============================================================================
"""Fails on an unconstrained endpoint, a constraint that matches nothing or
negative slack in the functional or the shift mode, an illegal placement, an
unconnected supply, an unrouted net or a router violation, unless
signoff/pending lists it under the flow's key."""

import argparse
import re
import sys
from pathlib import Path

KEYS = {
    "unconstrained_endpoints": "flow_unconstrained",
    "unmatched_constraints": "flow_unmatched_constraints",
    "placement_errors": "flow_placement",
    "supply_errors": "flow_supply",
    "unrouted_nets": "flow_unrouted",
    "router_violations": "flow_router_violations",
    "setup_slack_ns": "flow_setup_slack",
    "hold_slack_ns": "flow_hold_slack",
    "shift_unconstrained_endpoints": "flow_shift_unconstrained",
    "shift_unmatched_constraints": "flow_shift_unmatched_constraints",
    "shift_setup_slack_ns": "flow_shift_setup_slack",
    "shift_hold_slack_ns": "flow_shift_hold_slack",
}
STAGE_FACTS = ("placement_errors", "supply_errors", "unrouted_nets")


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def section(log, name):
    match = re.search(rf"^CHECK begin {name}$(.*?)^CHECK end {name}$", log, re.S | re.M)
    if not match:
        raise ValueError(f"the log has no {name} section")
    return match.group(1)


def line_value(log, name):
    match = re.search(rf"^CHECK {name} (\S+)$", log, re.M)
    if not match:
        raise ValueError(f"the log has no {name} line")
    return float(match.group(1))


def mode_facts(log, prefix):
    found = {}
    sdc = section(log, "sdc")
    found[prefix + "unmatched_constraints"] = len(re.findall(r"WARNING STA-\d+.*(not found|matched no|no match)", sdc))
    setup = section(log, "setup")
    # check_setup prints one count line for each kind of fault (unconstrained
    # endpoints, unclocked registers, loops) and lists the objects below it.
    counts = [int(number) for number in re.findall(r"There (?:are|is) (\d+)", setup)]
    listed = len(re.findall(r"^\s*\S+", setup, re.M))
    found[prefix + "unconstrained_endpoints"] = sum(counts) if counts else listed
    for name in ("setup_slack_ns", "hold_slack_ns"):
        found[prefix + name] = line_value(log, name)
    return found


def facts(log, shift_log, drc_report):
    found = mode_facts(log, "")
    for name in STAGE_FACTS:
        found[name] = line_value(log, name)
    if not drc_report.exists():
        raise ValueError(f"{drc_report} is missing")
    found["router_violations"] = drc_report.read_text().count("violation type:")
    found.update(mode_facts(shift_log, "shift_"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path, help="log of flow/check_flow.tcl in the functional mode")
    parser.add_argument("shift_log", type=Path, help="log of flow/check_flow.tcl in the shift mode")
    parser.add_argument("drc", type=Path, help="report of the router's rule check on the stage's database")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    try:
        found = facts(args.log.read_text(), args.shift_log.read_text(), args.drc)
    except (OSError, ValueError) as error:
        print(f"FLOW CHECK FAIL cannot judge: {error}")
        return 1

    listed = pending_keys(args.pending)
    failures = 0
    for name, value in found.items():
        bad = value < 0 if name.endswith("_ns") else value > 0
        key = KEYS[name]
        verdict = "ok"
        if bad:
            verdict = "pending" if key in listed else "FAIL"
            failures += verdict == "FAIL"
        print(f"{name:32s} {value:>10g}  {verdict}")
    print("FLOW CHECK PASS" if failures == 0 else f"FLOW CHECK FAIL {failures} unlisted")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
