#!/usr/bin/env python3
# ============================================================================
# netlist_mutant.py  Netlist copy with one gate changed
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with one cell changed for another of the same pins.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="sg13g2_nand2_1", help="cell to change (default sg13g2_nand2_1)")
    parser.add_argument("--into", default="sg13g2_nor2_1", help="cell put in its place (default sg13g2_nor2_1)")
    parser.add_argument("--unit", default="u_egress", help="first instance of the cell under this unit is changed")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Instance names may be escaped, with a dot or a slash after the unit
    instance = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+(\\?" + re.escape(args.unit) + r"[./]\S*)\s*\()", re.M)
    match = instance.search(text)
    if match is None:
        sys.exit(f"no {args.cell} under {args.unit} in {args.netlist}")

    changed = text[:match.start()] + match.group(1) + args.into + match.group(2) + text[match.end():]
    open(args.output, "w").write(changed)
    print(f"mutant: {match.group(3)} changed from {args.cell} to {args.into}")


if __name__ == "__main__":
    main()
