#!/usr/bin/env python3
# ============================================================================
# power_table.py  Power by unit, kind and register group
# ============================================================================
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.001

PHYSICAL = re.compile(r"_(fill|decap|antenna|tap)")
GATE = re.compile(r"^sg13g2_s?lgcp_")
REGISTER = re.compile(r"dff|sdf|_dl[hl]")
MACRO = re.compile(r"^RM_IHPSG13_")
REPAIR = re.compile(r"^(rebuffer|fanout|hold|load_slew|max_cap|split|wire|input|output)\d+$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

LANE_PARTS = [("u_fill", "fill"), ("u_fft", "transform"), ("u_search", "search"),
              ("u_phase", "phase"), ("u_stream", "stream"), ("u_sram_a", "SRAM A"),
              ("u_sram_b", "SRAM B")]
TOP_UNITS = [("u_ingress", "ingress"), ("u_phasor", "phasor"), ("u_tone_bank", "tone bank"),
             ("u_forward", "forward path")]
LATE_UNITS = [("u_egress", "egress"), ("u_reset", "reset")]


def fail(message):
    print(f"power_table.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# A unit is (sort key, label, instance prefix). Synthesis names the cells it
# makes (_1234_) after the enclosing module, so most lane and engine logic
# lands in the lane's or the engine's own row, not in its submodules.
def unit_of(name, cell):
    top_level = "." not in name
    if GATE.match(cell) or (top_level and name.startswith("clock_")):
        return (80, "clock tree", "clock_*, gates")

    # ECO cells carry their unit's name behind the prefix
    name = re.sub(r"^eco_(?=u_)", "", name)

    lane = re.match(r"^g_lane\[(\d+)\]\.u_lane\.", name)
    if lane:
        index = int(lane.group(1))
        prefix = lane.group(0)
        for order, (part, label) in enumerate(LANE_PARTS):
            if name.startswith(prefix + part + "."):
                return (10, index, order, f"lane {index} {label}", prefix + part)
        return (10, index, 99, f"lane {index} other registers and logic", prefix.rstrip("."))
    if MACRO.match(cell):
        return (86, "SRAM macros outside lanes", "RM_IHPSG13_*")

    for order, (part, label) in enumerate(TOP_UNITS):
        if name.startswith(part + "."):
            return (0, order, label, part)

    engine = re.match(r"^u_engine\.(gen_unit|gen_stream)\[(\d+)\]\.", name)
    if engine:
        kind, index = engine.group(1), int(engine.group(2))
        label = "arithmetic unit" if kind == "gen_unit" else "stream buffer"
        order = 0 if kind == "gen_unit" else 3
        return (20, order, index, f"{label} {index}", f"u_engine.{kind}[{index}]")
    if name.startswith("u_engine.u_regfile."):
        return (20, 1, 0, "register file", "u_engine.u_regfile")
    if name.startswith("u_engine.u_sequencer."):
        return (20, 2, 0, "sequencer", "u_engine.u_sequencer")
    if name.startswith("u_engine."):
        return (20, 4, 0, "engine other logic", "u_engine")

    for order, (part, label) in enumerate(LATE_UNITS):
        if name.startswith(part + "."):
            return (30, order, label, part)
    if top_level and REPAIR.match(name):
        return (84, "top-level buffers", "rebuffer*, fanout*, hold*, ...")
    # Fill and antenna cells join the rest uncounted, with no power of note
    return (95, "rest", "")


# Kinds are told by cell and instance name. Sign-off takes its clock group from
# the timer instead, as every cell with an output that carries a clock, so a
# buffer or mux placed on a clock net under another name counts as clock there
# and as combinational here. Its register group leaves the SRAMs to the macros.
def kind_of(name, cell):
    if MACRO.match(cell):
        return "macro"
    if GATE.match(cell) or ("." not in name and name.startswith("clock_")):
        return "clock"
    if REGISTER.search(cell):
        return "register"
    return "combinational"


KINDS = ["clock", "register", "combinational", "macro"]
SIGNOFF_FIGURES = {"clock": "clock_power_mw", "register": "sequential_power_mw",
                   "combinational": "combinational_power_mw", "macro": "macro_power_mw"}


# ----------------------------------------------------------------------------
# Input files
# ----------------------------------------------------------------------------
def read_instances(path):
    lines = read_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}: unexpected header")
    instances = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            total = float(fields[5])
        except ValueError:
            fail(f"{path}:{number}: cannot parse: {line[:100]}")
        instances.append((fields[0], fields[1], total * 1e3))
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY.match(line)
        try:
            if not match:
                raise ValueError
            rate, high = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: cannot parse: {line[:100]}")
        activity[match.group(1).replace("\\", "")] = (rate, high)
    return activity


def pin_rate(activity, name, pins):
    for pin in pins:
        if f"{name}.{pin}" in activity:
            return activity[f"{name}.{pin}"][0]
    fail(f"no activity for register {name} (pins {', '.join(pins)})")


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def table(header, rows, left=1):
    cells = [header] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        text = [str(value).ljust(width) if column < left else str(value).rjust(width)
                for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(text).rstrip()

    print(rule)
    print(line(header))
    print(rule)
    for row in rows[:-1] if rows and rows[-1][0] == "total" else rows:
        print(line(row))
    if rows and rows[-1][0] == "total":
        print(rule)
        print(line(rows[-1]))
    print(rule)
    print()


def percent(value):
    return f"{100 * value:.2f}"


def milliwatt(value):
    return f"{value:.3f}"


def difference(value, reference):
    return f"{value - reference:+.3f}" if abs(value - reference) >= 0.0005 else "0.000"


def differ(first, second):
    return abs(first - second) > TOLERANCE * max(abs(first), abs(second))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("--groups", action="store_true", help="list every register group")
    parser.add_argument("--top", type=int, help="register groups listed, largest first")
    args = parser.parse_args()

    instances = read_instances(args.run / "power" / "instances.tsv")
    activity = read_activity(args.run / "activity" / "activity.tcl")
    try:
        figures = json.loads(read_text(args.run / "report.json"))["figures"]
        signoff = {kind: figures[key] for kind, key in SIGNOFF_FIGURES.items()}
        signoff["total"] = figures["power_mw"]
    except (ValueError, KeyError) as error:
        fail(f"{args.run / 'report.json'}: no power figure ({error})")
    if "clk" not in activity:
        fail("no activity for the port clk")
    frequency = activity["clk"][0] / 2

    # Sums by unit and kind
    units = {}
    unit_power = defaultdict(lambda: defaultdict(float))
    unit_cells = defaultdict(int)
    unit_registers = defaultdict(int)
    kind_power = defaultdict(float)
    kind_cells = defaultdict(int)
    registers = []
    for name, cell, power in instances:
        unit = unit_of(name, cell)
        kind = kind_of(name, cell)
        key = unit[:-2]
        units[key] = unit
        unit_power[key][kind] += power
        kind_power[kind] += power
        if not PHYSICAL.search(cell):
            unit_cells[key] += 1
            kind_cells[kind] += 1
        if kind == "register":
            unit_registers[key] += 1
            registers.append((name, cell, power, key))
    total = sum(kind_power.values())
    unit_sum = sum(sum(split.values()) for split in unit_power.values())

    # Sum checks
    if differ(unit_sum, total):
        fail(f"unit rows give {unit_sum:.3f} mW, the instances {total:.3f} mW")
    if differ(total, signoff["total"]):
        fail(f"instances give {total:.3f} mW, the sign-off report {signoff['total']:.3f} mW")

    # Register activity
    groups = {}
    for name, cell, power, key in registers:
        data = pin_rate(activity, name, ["Q", "Q_N"]) / frequency
        clock = pin_rate(activity, name, ["CLK", "GATE", "GATE_N"]) / (2 * frequency)
        group = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_.*$", "", name))
        entry = groups.setdefault(group, {"unit": key, "bits": 0, "data": [], "clock": 0.0,
                                          "power": 0.0})
        entry["bits"] += 1
        entry["data"].append(data)
        entry["clock"] += clock
        entry["power"] += power

    # Table 1
    rows = []
    for key in sorted(units):
        label, prefix = units[key][-2:]
        split = unit_power[key]
        rows.append([label, prefix, unit_cells[key], unit_registers[key],
                     milliwatt(sum(split.values()))] + [milliwatt(split[kind]) for kind in KINDS])
    rows.append(["total", "", sum(unit_cells.values()), sum(unit_registers.values()),
                 milliwatt(unit_sum)] + [milliwatt(kind_power[kind]) for kind in KINDS])
    print(f"Power by unit, in mW, with a clock of {frequency / 1e6:.3f} MHz.\n")
    table(["Unit", "Instances", "Cells", "Registers", "mW", "Clock", "Register",
           "Combinational", "Macro"], rows, left=2)

    # Table 2
    rows = [[kind, kind_cells[kind], milliwatt(kind_power[kind]), milliwatt(signoff[kind]),
             difference(kind_power[kind], signoff[kind])] for kind in KINDS]
    rows.append(["total", sum(kind_cells.values()), milliwatt(total), milliwatt(signoff["total"]),
                 difference(total, signoff["total"])])
    print("Power by kind, in mW, against the groups of the sign-off report.\n")
    table(["Kind", "Cells", "mW", "Sign-off mW", "Difference"], rows)

    # Table 3 by unit
    rows = []
    for key in sorted(units):
        members = [entry for entry in groups.values() if entry["unit"] == key]
        bits = sum(entry["bits"] for entry in members)
        if not bits:
            continue
        data = sum(sum(entry["data"]) for entry in members) / bits
        clock = sum(entry["clock"] for entry in members) / bits
        rows.append([units[key][-2], len(members), bits, percent(data), percent(clock),
                     milliwatt(sum(entry["power"] for entry in members))])
    bits = sum(entry["bits"] for entry in groups.values())
    rows.append(["total", len(groups), bits,
                 percent(sum(sum(entry["data"]) for entry in groups.values()) / bits),
                 percent(sum(entry["clock"] for entry in groups.values()) / bits),
                 milliwatt(sum(entry["power"] for entry in groups.values()))])
    print("Registers by unit, with the mean share of cycles in which a bit changes"
          " and in which its clock pin is clocked, in percent.\n")
    table(["Unit", "Groups", "Bits", "Changes", "Clocked", "mW"], rows)

    # Table 3 by group
    # A group changes in at least as many cycles as its busiest bit, which is
    # given as its lower bound, because the bits' changes cannot be paired
    # from their own counts.
    limit = args.top if args.top is not None else (None if args.groups else 20)
    chosen = sorted(groups, key=lambda group: -groups[group]["power"])[:limit]
    chosen.sort(key=lambda group: (groups[group]["unit"], group))
    rows = []
    for group in chosen:
        entry = groups[group]
        rows.append([group, units[entry["unit"]][-2], entry["bits"], percent(max(entry["data"])),
                     percent(sum(entry["data"]) / entry["bits"]),
                     percent(entry["clock"] / entry["bits"]), milliwatt(entry["power"])])
    shown = "every register group" if len(chosen) == len(groups) else \
        f"the {len(chosen)} register groups of highest power, of {len(groups)}"
    print(f"Register activity of {shown}, in percent of cycles.\n")
    table(["Group", "Unit", "Bits", "Changes at least", "Bit changes", "Clocked", "mW"], rows,
          left=2)


if __name__ == "__main__":
    main()
