#!/usr/bin/env python3
# ============================================================================
# integration_tables.py  Integration chapter tables from the hand-off views
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

from check_views import TOP, ViewError, arcs, liberty_pins, lookup, read_lef, read_liberty, signal_pins

GROUPS = [
    ("tone_valid, tone_ready, tone_data", ("tone_",)),
    ("result_valid, result_ready, result_data", ("result_",)),
    ("fwd_valid, fwd_data", ("fwd_",)),
]
CLOCK_TRANSITIONS = [0.05, 0.15, 0.3]


def table(header, rows):
    """A simple reStructuredText table with every column as wide as its cells."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def sentence(text):
    return textwrap.wrap(text, 78) + [""]


def number(value, digits=2):
    return f"{value:,.{digits}f}"


def pin_edge(rect, width, height):
    left, bottom, right, top = rect
    if left == 0:
        return "west", (bottom + top) / 2
    if right == width:
        return "east", (bottom + top) / 2
    if bottom == 0:
        return "south", (left + right) / 2
    return "north", (left + right) / 2


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def outline(lef, source):
    width, height = lef["size"]
    rows = [
        ("Die width", f"{number(width)} um"),
        ("Die height", f"{number(height)} um"),
        ("Die area", f"{number(width * height / 1e6, 3)} mm2"),
        ("Aspect, width to height", number(width / height, 3)),
        ("Origin", "lower left corner at 0, 0"),
    ]
    return sentence(f"The outline of the LEF of {source} is given below.") + table(("Figure", "Value"), rows)


def pins(lef, source):
    width, height = lef["size"]
    signals = signal_pins(lef)
    rows = []
    for label, prefixes in GROUPS:
        places = []
        layers = set()
        sizes = set()
        edges = set()
        for name, pin in signals.items():
            if not name.startswith(prefixes):
                continue
            for layer, rect in pin["shapes"]:
                edge, place = pin_edge(rect, width, height)
                edges.add(edge)
                layers.add(layer)
                sizes.add((round(rect[2] - rect[0], 3), round(rect[3] - rect[1], 3)))
                places.append(place)
        if not places:
            raise ViewError(f"no pin of {label}")
        places.sort()
        steps = sorted({round(right - left, 2) for left, right in zip(places, places[1:])})
        pitch = number(steps[0]) if len(steps) == 1 else f"{number(steps[0])} or more"
        rows.append((label, "/".join(sorted(edges)), "/".join(sorted(layers)), len(places), pitch,
                     f"{number(places[0])} to {number(places[-1])}",
                     ", ".join(f"{w:g} x {h:g}" for w, h in sorted(sizes))))
    return (sentence(f"The west and east pins of the LEF of {source} are given below, with the height of "
                     "the pins' centres above the south edge of the die.")
            + table(("Ports", "Edge", "Layer", "Pins", "Pitch (um)", "Centres, y (um)", "Shape, x by y (um)"),
                    rows))


def south(lef, source):
    width, height = lef["size"]
    rows = []
    for name, pin in signal_pins(lef).items():
        for layer, rect in pin["shapes"]:
            edge, place = pin_edge(rect, width, height)
            if edge == "south":
                rows.append((place, name, layer))
    rows.sort()
    return (sentence(f"The south pins of the LEF of {source} are listed below from west to east, each at "
                     "the distance of its centre from the west edge of the die.")
            + table(("Port", "x (um)", "Layer"), [(name, number(place), layer) for place, name, layer in rows]))


def supply(lef, source):
    rows = []
    for name in ("VDD", "VSS"):
        pin = lef["pins"].get(name)
        if pin is None:
            raise ViewError(f"no {name} pin")
        shapes = sorted(rect for layer, rect in pin["shapes"])
        lefts = [rect[0] for rect in shapes]
        steps = sorted({round(right - left, 2) for left, right in zip(lefts, lefts[1:])})
        layers = sorted({layer for layer, rect in pin["shapes"]})
        rows.append((name, "/".join(layers), len(shapes), number(shapes[0][2] - shapes[0][0]),
                     "/".join(number(step) for step in steps),
                     f"{number(shapes[0][0])} to {number(shapes[-1][0])}",
                     f"{number(min(rect[1] for rect in shapes))} to {number(max(rect[3] for rect in shapes))}"))
    return (sentence(f"The supply pins of the LEF of {source} are given below. Each strap is one pin "
                     "shape running from south to north.")
            + table(("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "West edges, x (um)",
                     "Extent, y (um)"), rows))


def layers(lef, source):
    width, height = lef["size"]
    signal = {layer for pin in signal_pins(lef).values() for layer, rect in pin["shapes"]}
    power = {layer for name in ("VDD", "VSS") for layer, rect in lef["pins"].get(name, {"shapes": []})["shapes"]}
    rows = []
    for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]:
        shapes = lef["obstructions"].get(layer, [])
        if (0.0, 0.0, width, height) in shapes:
            blocked = "whole die"
        else:
            blocked = f"{len(shapes)} shapes" if shapes else "none"
        kinds = [kind for kind, found in (("signal", signal), ("supply", power)) if layer in found]
        rows.append((layer, blocked, ", ".join(kinds) or "none"))
    return (sentence(f"The obstructions and pins of the LEF of {source} are given by layer below.")
            + table(("Layer", "Obstruction", "Pins"), rows))


def clock(models, source):
    rows = []
    for corner, library in models:
        cells = library.find("cell", TOP)
        if not cells:
            raise ViewError(f"no cell {TOP} in the {corner} model")
        pin = liberty_pins(cells[0])["clk"]
        for transition in CLOCK_TRANSITIONS:
            figures = []
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                found = arcs(pin, kind)
                if not found:
                    raise ViewError(f"no {kind} arc in the {corner} model")
                times = [lookup(library, group, {"input_net_transition": transition,
                                                 "related_pin_transition": transition})
                         for group in found[0].groups if group.kind == "cell_rise"]
                figures.append(times[0])
            rows.append((corner, number(transition), number(figures[0], 3), number(figures[1], 3)))
    return (sentence(f"The clock tree arcs of the Liberty models of {source} give the insertion delays "
                     "below, from a rising edge at the clk pin to the clock pins of the registers and SRAMs.")
            + table(("Model", "clk transition (ns)", "Least (ns)", "Most (ns)"), rows))


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def fill(path, blocks):
    lines = open(path).read().splitlines()
    result = []
    index = 0
    seen = set()
    while index < len(lines):
        match = re.match(r"^\.\. generated (\w+) begin$", lines[index])
        if not match:
            result.append(lines[index])
            index += 1
            continue
        name = match.group(1)
        if name not in blocks:
            raise ViewError(f"{path}: no table named {name}")
        end = next((number for number in range(index + 1, len(lines))
                    if lines[number] == f".. generated {name} end"), None)
        if end is None:
            raise ViewError(f"{path}: block {name} is not ended")
        result += [lines[index], ".. Generated by scripts/integration_tables.py from the views. Run it again", "   rather than editing this table.", ""]
        result += blocks[name] + ["", lines[end]]
        seen.add(name)
        index = end + 1
    missing = sorted(set(blocks) - seen)
    if missing:
        raise ViewError(f"{path}: no place for {missing}")
    return "\n".join(result) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the tables of the integration chapter from the views.")
    parser.add_argument("--views", default="build/flow/views")
    parser.add_argument("--source", required=True, help="run and commit of the views, as the chapter names them")
    parser.add_argument("document", nargs="?", default="doc/integration.rst")
    arguments = parser.parse_args()

    try:
        lef = read_lef(os.path.join(arguments.views, f"{TOP}.lef"))
        models = [(corner, read_liberty(os.path.join(arguments.views, f"{TOP}_{corner}.lib")))
                  for corner in ("slow", "fast")]
        blocks = {
            "outline": outline(lef, arguments.source),
            "pins": pins(lef, arguments.source),
            "south": south(lef, arguments.source),
            "supply": supply(lef, arguments.source),
            "layers": layers(lef, arguments.source),
            "clock": clock(models, arguments.source),
        }
        text = fill(arguments.document, blocks)
    except (OSError, ViewError, ValueError, KeyError) as error:
        print(f"integration tables not written: {error}")
        return 1
    open(arguments.document, "w").write(text)
    print(f"{arguments.document}: {len(blocks)} tables from {arguments.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
