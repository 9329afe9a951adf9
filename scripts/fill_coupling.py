#!/usr/bin/env python3
# ============================================================================
# fill_coupling.py  Capacitance and delay that metal fill adds
# ============================================================================
import argparse
import json
import math
import multiprocessing
import os
import re
import resource
import sys
import time
from pathlib import Path

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Metal1 to TopMetal2 in stack order. The extraction rules number them 1 to
# 7. Top-cell wire at most as wide as the signal wire is signal wire, and
# wider wire is a power strap or rail.
#                GDS  rules  signal wire (um)
LAYERS = {
    "Metal1":    (8,   1,    0.16),
    "Metal2":    (10,  2,    0.20),
    "Metal3":    (30,  3,    0.20),
    "Metal4":    (50,  4,    0.20),
    "Metal5":    (67,  5,    0.20),
    "TopMetal1": (126, 6,    1.64),
    "TopMetal2": (134, 7,    2.00),
}
ORDER = list(LAYERS)
ROUTING = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
DRAWING = 0

# Fill beside a wire counts up to this far beyond the clearance
REACH = 1.0

KIT_FLOW = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
CONFIG = Path(__file__).resolve().parent.parent / "flow" / "config.mk"


def fail(message):
    print(f"fill_coupling.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# The environment of make wins over the line in flow/config.mk
def setting(name):
    if name in os.environ:
        return os.environ[name]
    match = re.search(rf"^export\s+{name}\s*=\s*(.*)$", read_text(CONFIG), re.M)
    if not match:
        fail(f"{name} is neither in the environment nor in {CONFIG}")
    return match.group(1).strip()


# ----------------------------------------------------------------------------
# Extraction patterns
# ----------------------------------------------------------------------------
# Each row is: distance, coupling to each of two neighbours, fringe and
# resistance per um, capacitance in pF. The last row is the lone wire.
def read_patterns(path):
    tables = {}
    pattern = re.compile(r"^Metal (\d+) (OVER \d+(?: UNDER \d+)?|UNDER \d+)\n"
                         r"DIST count \d+ width \S+\n(.*?)^END DIST", re.M | re.S)
    for match in pattern.finditer(read_text(path)):
        rows = [tuple(map(float, line.split())) for line in match.group(3).strip().splitlines()]
        if rows:
            tables[(int(match.group(1)), match.group(2))] = rows
    return tables


def pattern_table(tables, number, key, path):
    if (number, key) not in tables:
        fail(f"{path} has no table 'Metal {number} {key}'")
    return tables[(number, key)]


# Side capacitance of one neighbour at the distance, less the lone wire's, in
# fF/um
def side_capacitance(rows, distance):
    lone = rows[-1][2]
    for (near, coupling_near, fringe_near, _), (far, coupling_far, fringe_far, _) in zip(rows, rows[1:]):
        if near <= distance <= far:
            share = (distance - near) / (far - near)
            coupling = coupling_near + share * (coupling_far - coupling_near)
            fringe = fringe_near + share * (fringe_far - fringe_near)
            return 1000 * (coupling + (fringe - lone) / 2)
    return 0.0


# Lone wire beside a plane, less the lone wire over substrate, in fF/um
def plane_capacitance(rows, substrate_rows):
    return 1000 * (rows[-1][2] - substrate_rows[-1][2])


# ----------------------------------------------------------------------------
# Drive and wire resistance
# ----------------------------------------------------------------------------
# Drive resistance is the slope of the delay table over load, averaged over
# input slew; the larger of rise and fall, in kOhm.
def drive_resistance(liberty, cell, path):
    start = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", liberty, re.M)
    if not start:
        fail(f"{path} has no cell {cell}")
    following = re.search(r"^\s*cell\s*\(", liberty[start.end():], re.M)
    body = liberty[start.end():start.end() + following.start()] if following else liberty[start.end():]
    slopes = []
    for kind in ("cell_rise", "cell_fall"):
        for table in re.finditer(rf"{kind}\s*\([^)]*\)\s*\{{(.*?)\}}", body, re.S):
            loads = [float(value) for value in
                     re.search(r"index_2\s*\(\"([^\"]*)\"", table.group(1)).group(1).split(",")]
            rows = re.findall(r"\"([-\d.eE,\s]+)\"", table.group(1).split("values")[1])
            delays = [[float(value) for value in row.split(",")] for row in rows]
            slopes.append(sum((row[-1] - row[0]) / (loads[-1] - loads[0]) for row in delays) / len(delays))
    if not slopes:
        fail(f"{path} has no delay table for {cell}")
    return max(slopes)


# Layer resistance of the flow's wire model, in kOhm/um
def layer_resistance(script, layer, path):
    match = re.search(rf"set_layer_rc\s+-layer\s+{layer}\s+-resistance\s+(\S+)", script)
    if not match:
        fail(f"{path} gives no resistance for {layer}")
    return float(match.group(1))


# ----------------------------------------------------------------------------
# Arguments and settings
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Capacitance and delay that metal fill adds to signal wire")
parser.add_argument("gds", help="filled GDS (final.gds)")
parser.add_argument("--rules", default=os.environ.get("RCX_RULES", KIT_FLOW / "IHP_rcx_patterns.rules"))
parser.add_argument("--liberty", default=KIT_FLOW / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib")
parser.add_argument("--rc-script", default=os.environ.get("RC_SCRIPT", KIT_FLOW / "setRC.tcl"))
parser.add_argument("--drivers", nargs="+", default=["sg13g2_buf_4", "sg13g2_buf_2"])
parser.add_argument("--path-length", type=float, default=1000.0, help="path wire in um")
parser.add_argument("--path-layers", nargs="+", default=["Metal2", "Metal3"])
parser.add_argument("--segment", type=float, default=250.0, help="wire per driver stage in um")
parser.add_argument("--workers", type=int, default=4)
parser.add_argument("--report", help="sign-off report.json whose setup slack must cover the added delay")
arguments = parser.parse_args()

words = setting("FILL_CLEARANCE").split()
clearance = dict(zip(words[0::2], map(float, words[1::2])))
fill_layers = setting("FILL_LAYERS").split()
fill_datatype = int(setting("FILL_DATATYPE"))
words = setting("RC_SPREAD").split()
spread = dict(zip(words[0::2], map(float, words[1::2])))["slow"]

for name in ROUTING:
    if name not in clearance:
        fail(f"FILL_CLEARANCE gives no clearance for {name}")
for name in arguments.path_layers:
    if name not in ROUTING:
        fail(f"path layer {name} is not one of {' '.join(ROUTING)}")

# ----------------------------------------------------------------------------
# Pattern capacitances
# ----------------------------------------------------------------------------
tables = read_patterns(arguments.rules)
side = {}
above = {}
below = {}
for name in ROUTING:
    number = LAYERS[name][1]
    substrate = pattern_table(tables, number, "OVER 0", arguments.rules)
    side[name] = side_capacitance(substrate, clearance[name])
    above[name] = plane_capacitance(pattern_table(tables, number, f"UNDER {number + 1}", arguments.rules),
                                    substrate)
    below[name] = plane_capacitance(pattern_table(tables, number, f"OVER {number - 1}", arguments.rules),
                                    substrate)

# ----------------------------------------------------------------------------
# Drive and wire resistance of the path
# ----------------------------------------------------------------------------
liberty = read_text(arguments.liberty)
drives = {cell: drive_resistance(liberty, cell, arguments.liberty) for cell in arguments.drivers}
script = read_text(arguments.rc_script)
resistance = sum(layer_resistance(script, name, arguments.rc_script)
                 for name in arguments.path_layers) / len(arguments.path_layers)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
start = time.time()
if not Path(arguments.gds).is_file():
    fail(f"cannot read {arguments.gds}: no such file")
layout = db.Layout()
try:
    layout.read(str(arguments.gds))
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
if len(layout.top_cells()) != 1:
    fail(f"{arguments.gds} has {len(layout.top_cells())} top cells, not one")
top = layout.top_cell()
dbu = layout.dbu


def layer_index(name, datatype):
    index = layout.find_layer(LAYERS[name][0], datatype)
    if index is None or top.bbox_per_layer(index).empty():
        return None
    return index


if not any(layer_index(name, fill_datatype) is not None for name in LAYERS):
    fail(f"{arguments.gds} has no shapes on the fill datatype {fill_datatype}; is it the GDS before fill?")
for name in fill_layers:
    if layer_index(name, fill_datatype) is None:
        fail(f"{arguments.gds} has no fill on {name} ({LAYERS[name][0]}/{fill_datatype})")
for name in ROUTING:
    if layer_index(name, DRAWING) is None:
        fail(f"{arguments.gds} has no drawn shapes on {name} ({LAYERS[name][0]}/{DRAWING})")


def fill_region(name):
    index = layer_index(name, fill_datatype)
    return db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()


# ----------------------------------------------------------------------------
# Measurement of one layer
# ----------------------------------------------------------------------------
# Signal wire is the routing in the top cell, so the cells' and the SRAMs'
# own shapes and the via cells are left out.
def measure(name):
    limit = round(LAYERS[name][2] / dbu)
    wire = db.Region()
    straps = 0
    for shape in top.shapes(layout.find_layer(LAYERS[name][0], DRAWING)).each():
        if shape.is_path():
            width = shape.path_width
        elif shape.is_box() or shape.is_polygon():
            width = min(shape.bbox().width(), shape.bbox().height())
        else:
            continue
        if width > limit:
            straps += 1
        else:
            wire.insert(shape.polygon)
    wire.merge()
    wire_area = wire.area()

    level = ORDER.index(name)
    fill = fill_region(name)
    reach = round((clearance[name] + REACH) / dbu)
    beside = (wire & fill.sized(reach)).area()
    under = (wire & fill_region(ORDER[level + 1])).area()
    over = (wire & fill_region(ORDER[level - 1])).area()

    # Sides that face fill with no other wire between, each side counted.
    # The gaps are kept unmerged, because merged gaps of neighbouring wires
    # would overlap the nearer wire and drop both.
    pairs = wire.separation_check(fill, reach + 1, False, db.Metrics.Projection)
    gaps = pairs.polygons()
    gaps.merged_semantics = False
    facing = (wire.edges() & gaps.not_overlapping(wire)).merged().length()

    length = wire_area / limit
    return name, length * dbu, straps, beside / wire_area, under / wire_area, over / wire_area, facing / length


with multiprocessing.get_context("fork").Pool(min(arguments.workers, len(ROUTING))) as pool:
    results = pool.map(measure, ROUTING, chunksize=1)

# ----------------------------------------------------------------------------
# Per-layer table
# ----------------------------------------------------------------------------
print(f"fill_coupling: {arguments.gds}")
print(f"fill_coupling: fill within clearance + {REACH:.1f} um counts as beside; fill grounded")
print()
print(f"{'Layer':10s} {'Clear':>6s} {'Wire':>9s} {'Beside':>7s} {'Under':>7s} {'Over':>7s} "
      f"{'Side':>7s} {'Above':>7s} {'Below':>7s} {'Added':>8s} {'Facing':>7s} {'Both':>8s}")
print(f"{'':10s} {'um':>6s} {'mm':>9s} {'':>7s} {'':>7s} {'':>7s} "
      f"{'fF/um':>7s} {'fF/um':>7s} {'fF/um':>7s} {'fF/um':>8s} {'':>7s} {'fF/um':>8s}")
added = {}
both = {}
total_length = 0.0
sums = [0.0] * 6
for name, length, straps, beside, under, over, facing in results:
    plane = under * above[name] + over * below[name]
    added[name] = beside * side[name] + plane
    both[name] = facing * side[name] + plane
    print(f"{name:10s} {clearance[name]:6.2f} {length / 1000:9.1f} {100 * beside:6.1f}% {100 * under:6.1f}% "
          f"{100 * over:6.1f}% {side[name]:7.4f} {above[name]:7.4f} {below[name]:7.4f} {added[name]:8.4f} "
          f"{100 * facing / 2:6.1f}% {both[name]:8.4f}")
    total_length += length
    for position, value in enumerate((beside, under, over, added[name], facing / 2, both[name])):
        sums[position] += value * length
beside, under, over, added_all, facing, both_all = (value / total_length for value in sums)
print(f"{'All':10s} {'':6s} {total_length / 1000:9.1f} {100 * beside:6.1f}% {100 * under:6.1f}% "
      f"{100 * over:6.1f}% {'':7s} {'':7s} {'':7s} {added_all:8.4f} {100 * facing:6.1f}% {both_all:8.4f}")
print()
print("Beside, Under and Over are shares of the wire length with fill at least on one side, on the")
print("layer above and on the layer below. Added weights them by Side, Above and Below. Facing is")
print("the share of wire sides that face fill with no other wire between, and Both counts each of")
print("those sides in place of Beside.")
print("Straps left out (wider than the signal wire): "
      + ", ".join(f"{name} {straps}" for name, _, straps, *_ in results))

# ----------------------------------------------------------------------------
# Path estimate
# ----------------------------------------------------------------------------
per_um = sum(added[name] for name in arguments.path_layers) / len(arguments.path_layers)
per_um_both = sum(both[name] for name in arguments.path_layers) / len(arguments.path_layers)
stages = max(1, math.ceil(arguments.path_length / arguments.segment))
segment = arguments.path_length / stages
capacitance = arguments.path_length * per_um * spread
capacitance_both = arguments.path_length * per_um_both * spread

print()
print(f"Path: {arguments.path_length:.0f} um on {' and '.join(arguments.path_layers)}, "
      f"{stages} stages of {segment:.0f} um, wire {1000 * resistance:.2f} Ohm/um, slow spread {spread}")
print(f"Added capacitance: {arguments.path_length * per_um:.1f} fF nominal, {capacitance:.1f} fF slow "
      f"({capacitance_both:.1f} fF slow with both sides)")
print(f"{'Driver':16s} {'Drive':>9s} {'Delay':>9s} {'Both':>9s}")
worst = 0.0
for cell, drive in drives.items():
    stage = drive + resistance * segment / 2
    delay = capacitance * stage
    worst = max(worst, delay)
    print(f"{cell:16s} {drive:6.2f} kOhm {delay:6.1f} ps {capacitance_both * stage:6.1f} ps")
print(f"Worst added delay: {worst / 1000:.3f} ns")

usage = max(resource.getrusage(resource.RUSAGE_SELF).ru_maxrss, resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss)
print(f"fill_coupling: {time.time() - start:.0f} s, largest process {usage / 1e6:.2f} GB")

# ----------------------------------------------------------------------------
# Against sign-off's setup slack
# ----------------------------------------------------------------------------
if arguments.report:
    try:
        slack = json.load(open(arguments.report))["figures"]["setup_slack_ns"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no setup slack in {arguments.report}: {error}")
    verdict = "pass" if slack >= worst / 1000 else "FAIL"
    print(f"fill_coupling: {verdict}: setup slack {slack:.3f} ns at sign-off, fill adds up to {worst / 1000:.3f} ns")
    if verdict != "pass":
        sys.exit(1)
