#!/usr/bin/env python3
# ============================================================================
# check_reset.py  Asynchronous set and reset pins of every flop
# ============================================================================

import argparse
import signal
import sys
from collections import Counter

from netlist import DEFAULT_LIBERTY, CheckError, Design


def time_out(number, frame):
    raise CheckError("time limit reached")


def main():
    parser = argparse.ArgumentParser(description="Fails where a flop's asynchronous set or reset pin is not tied inactive.")
    parser.add_argument("netlist", help="synthesized or final netlist (Verilog)")
    parser.add_argument("--lib", action="append", help="Liberty of the cells (default: the kit's slow standard cells and SRAM)")
    parser.add_argument("--top", help="top module (default: the one module that no other instantiates)")
    parser.add_argument("--show", type=int, default=20, help="faults listed (default 20)")
    parser.add_argument("--time-limit", type=int, default=900, help="seconds before the check gives up and fails (default 900)")
    args = parser.parse_args()
    signal.signal(signal.SIGALRM, time_out)
    signal.alarm(args.time_limit)

    design = Design(args.netlist, args.lib or DEFAULT_LIBERTY, args.top)

    flops = Counter()
    latches = Counter()
    tied = Counter()
    faults = []
    unknown = Counter()
    for path, cell_name, pins in design.leaves:
        cell = design.cells.get(cell_name)
        if cell is None:
            unknown[cell_name] += 1
            continue
        if cell.sequential is None:
            continue
        (flops if cell.sequential == "flop" else latches)[cell_name] += 1
        for pin, inactive in sorted(cell.asynchronous.items()):
            bits = pins.get(pin, [])
            value = design.level(bits[0]) if len(bits) == 1 else "unconnected"
            if value == inactive:
                tied[pin] += 1
            elif isinstance(value, int):
                faults.append(f"{path} ({cell_name}) {pin} tied to its active level {value}")
            else:
                faults.append(f"{path} ({cell_name}) {pin} {value}")

    pins_text = ", ".join(f"{count} {pin}" for pin, count in sorted(tied.items())) or "none"
    print(f"flops checked: {sum(flops.values())} in {len(flops)} cell types, latches: {sum(latches.values())}")
    print(f"asynchronous pins tied inactive: {pins_text}")
    if unknown:
        print(f"cells without Liberty: {', '.join(f'{name} ({count})' for name, count in sorted(unknown.items()))}")
    if not flops:
        raise CheckError("the netlist holds no flop of the Liberty")
    if faults:
        for fault in faults[:args.show]:
            print(f"  {fault}")
        if len(faults) > args.show:
            print(f"  and {len(faults) - args.show} more")
        print(f"RESET CHECK FAIL {len(faults)} asynchronous pins not tied inactive")
        return 1
    print("RESET CHECK PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"RESET CHECK FAIL {error}")
        sys.exit(1)
    except Exception as error:
        print(f"RESET CHECK FAIL {type(error).__name__}: {error}")
        sys.exit(1)
