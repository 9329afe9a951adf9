#!/usr/bin/env python3
# ============================================================================
# eco_nets.py  Nets an ECO rerouted, by cause
# ============================================================================

import argparse
import hashlib
import re
import sys
from collections import Counter


def read_nets(path):
    """Connections and a digest of the routing of every net of a DEF."""
    nets = {}
    with open(path) as file:
        inside = False
        name = None
        pins = []
        routing = hashlib.sha1()
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                fields = text.split()
                name = fields[1]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(fields[2:]))
                routing = hashlib.sha1()
                in_routing = False
            elif name is not None:
                if text.startswith("+") or in_routing:
                    in_routing = True
                    routing.update(text.encode())
                else:
                    pins += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
            if name is not None and text.endswith(";"):
                nets[name] = (frozenset(pins), routing.hexdigest())
                name = None
    if not nets:
        raise SystemExit(f"{path}: no NETS section")
    return nets


def kind(name):
    if name.startswith("clock_") or name.startswith("eco_clock"):
        return "clock tree"
    if name.startswith("scan_en") or name.startswith("eco_scan"):
        return "scan_en tree"
    return "signal"


def main():
    parser = argparse.ArgumentParser(description="Counts the nets that an ECO changed, by cause")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF after the ECO")
    args = parser.parse_args()
    start = read_nets(args.start)
    final = read_nets(args.final)

    causes = Counter()
    for name, (pins, routing) in final.items():
        if name not in start:
            causes[("new net", kind(name))] += 1
        elif pins != start[name][0]:
            causes[("pins changed", kind(name))] += 1
        elif routing != start[name][1]:
            causes[("same pins, wires changed", kind(name))] += 1
    for name in start:
        if name not in final:
            causes[("removed net", kind(name))] += 1

    total = 0
    for (cause, group), count in sorted(causes.items()):
        print(f"eco nets: {cause:26s} {group:13s} {count:6d}")
        if cause != "removed net":
            total += count
    print(f"eco nets: {'rerouted in all':40s} {total:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
