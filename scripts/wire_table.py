#!/usr/bin/env python3
# ============================================================================
# wire_table.py  Estimated against extracted wires, and layer values fitted
# ============================================================================
"""Compare wire estimates with extraction on sampled nets, and fit layer values.

The sampled nets are those of the flow's wire check (flow/wire_check.tcl).
Their routed length on each layer and their vias come from the routed DEF,
their extracted resistance from the flow's SPEF of the routed layout, and
each source's wire capacitance at both corners from the check's CSV files.
With --fit, capacitance and resistance per micron of every routing layer are
fitted by least squares to the extraction, with the cut resistances of the
technology LEF taken as known, and written as set_layer_rc and set_wire_rc
lines for each corner.
"""

import argparse
import csv
import re
import sys

import numpy

BINS = [(0, 50), (50, 200), (200, 500), (500, 1000), (1000, 1e9)]


def plain(name):
    return name.replace("\\", "")


def read_csv(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows[plain(row["net"])] = (int(row["pins"]), float(row["slow_ff"]), float(row["fast_ff"]))
    if not rows:
        sys.exit(f"wire table: no nets in {path}")
    return rows


def via_layers(tech_lef, def_path):
    """Cut layer of every via that the tech LEF or the DEF defines."""
    cuts = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            match = re.match(r"\s*VIA\s+(\S+)", line, re.IGNORECASE)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*LAYER\s+((?:Top)?Via\d)\s*;", line)
            if match and name:
                cuts[name] = match.group(1)
            if re.match(r"\s*END\s+", line):
                name = None
    with open(def_path) as handle:
        inside = False
        current = None
        for line in handle:
            if line.startswith("VIAS"):
                inside = True
                continue
            if inside and line.startswith("END VIAS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1)
            match = re.search(r"\+ LAYERS\s+\S+\s+((?:Top)?Via\d)\s+", line) or \
                re.search(r"\+ RECT\s+((?:Top)?Via\d)\s", line)
            if match and current:
                cuts[current] = match.group(1)
    return cuts


def routed_nets(def_path, wanted, cuts):
    """Length on each layer (um) and vias on each cut layer of the wanted nets."""
    nets = {}
    with open(def_path) as handle:
        units = 1000
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("NETS"):
                break
        text = []
        name = None
        for line in handle:
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*-\s+(\S+)", line)
            if match and not text:
                name = plain(match.group(1))
            if name in wanted:
                text.append(line)
            if line.rstrip().endswith(";"):
                if name in wanted and text:
                    nets[name] = parse_routes(" ".join(text), units, cuts)
                text = []
                name = None
    return nets


def parse_routes(text, units, cuts):
    lengths = {}
    vias = {}
    for part in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", text)[1:]:
        tokens = re.findall(r"\(\s*[^)]*\)|\S+", part)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        for token in tokens[1:]:
            if token.startswith("("):
                values = token.strip("() ").split()
                if len(values) < 2:
                    continue
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            elif token in cuts:
                vias[cuts[token]] = vias.get(cuts[token], 0) + 1
            elif token in ("RECT", "VIRTUAL", "MASK", "+", "SHAPE", "STRIPE"):
                break
    return lengths, vias


def spef_resistance(path, wanted):
    """Sum of the resistors of each wanted net in a SPEF (ohm)."""
    names = {}
    totals = {}
    r_scale = 1.0
    with open(path) as handle:
        net = None
        section = None
        for line in handle:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                net = plain(names.get(key, key))
                section = None
                if net in wanted:
                    totals[net] = 0.0
                else:
                    net = None
            elif line.startswith("*END"):
                net = None
            elif net and line.startswith("*RES"):
                section = "res"
            elif net and line.startswith("*"):
                section = None
            elif net and section == "res":
                parts = line.split()
                if len(parts) >= 4:
                    totals[net] += float(parts[3]) * r_scale
            elif line.startswith("*") and not net:
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].strip()
    return totals


def bin_of(length):
    for low, high in BINS:
        if low <= length < high:
            return (low, high)
    return BINS[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--extracted", required=True, help="wire check CSV of the extraction")
    parser.add_argument("--spef", required=True, help="the flow's nominal SPEF of the routed layout")
    parser.add_argument("--estimate", action="append", default=[], help="NAME=CSV[,SPEF] of an estimate")
    parser.add_argument("--spread", required=True, help="corner scale pairs of the extraction, e.g. 'slow 1.12 fast 0.88'")
    parser.add_argument("--via-resistance", required=True, help="cut layer and ohm pairs")
    parser.add_argument("--fit", help="write fitted layer values to this Tcl file")
    parser.add_argument("--layers", default="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1")
    parser.add_argument("--placement", help="NAME of the --estimate taken on placement")
    parser.add_argument("--rc-script", help="the platform's RC script, for the placement wire value it sets")
    parser.add_argument("--clock-layer", default="Metal4")
    args = parser.parse_args()

    extracted = read_csv(args.extracted)
    cuts = via_layers(args.tech_lef, args.def_path)
    routes = routed_nets(args.def_path, set(extracted), cuts)
    missing = set(extracted) - set(routes)
    if len(missing) > len(extracted) // 100:
        sys.exit(f"wire table: {len(missing)} of {len(extracted)} sampled nets have no route in the DEF")
    resistance = spef_resistance(args.spef, set(extracted))
    spread = dict(zip(args.spread.split()[0::2], map(float, args.spread.split()[1::2])))
    via_ohms = dict(zip(args.via_resistance.split()[0::2], map(float, args.via_resistance.split()[1::2])))
    nets = sorted(set(routes) & set(resistance))
    length = {net: sum(routes[net][0].values()) for net in nets}
    print(f"wire table: {len(nets)} sampled nets with routes and extraction")

    # Estimates against extraction by routed length
    sums = {}
    for entry in args.estimate:
        name, files = entry.split("=", 1)
        parts = files.split(",")
        estimate = read_csv(parts[0])
        estimate_r = spef_resistance(parts[1], set(nets)) if len(parts) > 1 else {}
        # Long nets carry the wire delay, so the scale is taken on them
        both = [n for n in nets if n in estimate and n in estimate_r and length[n] >= 200]
        sums[name] = (sum(estimate[n][1] for n in both) / sum(extracted[n][1] for n in both),
                      sum(estimate_r[n] for n in both) / sum(resistance[n] for n in both) if both else None)
        print(f"\n{name}: estimated over extracted wire capacitance (sum of the bin), and resistance")
        print(f"{'Routed length, um':>18} {'Nets':>6} {'C slow':>7} {'C fast':>7} {'R':>7}")
        for low, high in BINS + [(0, 1e9)]:
            chosen = [n for n in nets if n in estimate and low <= length[n] < high]
            if not chosen:
                continue
            ratios = []
            for corner in (1, 2):
                total = sum(extracted[n][corner] for n in chosen)
                ratios.append(sum(estimate[n][corner] for n in chosen) / total if total else float("nan"))
            ohms = sum(resistance[n] for n in chosen if n in estimate_r)
            r_ratio = sum(estimate_r[n] for n in chosen if n in estimate_r) / ohms if ohms else float("nan")
            label = "all" if (low, high) == (0, 1e9) else (f"{low}-{high:.0f}" if high < 1e9 else f"{low} up")
            print(f"{label:>18} {len(chosen):>6} {ratios[0]:>7.3f} {ratios[1]:>7.3f} {r_ratio:>7.3f}")

    # Usage of each layer on the sampled nets. A layer that carries under 1%
    # of the length keeps the platform's value, since the fit cannot see it.
    usage = {layer: sum(routes[n][0].get(layer, 0.0) for n in nets) for layer in args.layers.split()}
    total = sum(usage.values())
    print("\nRouted length by layer: " + ", ".join(f"{l} {100 * usage[l] / total:.1f}%" for l in usage))
    layers = [layer for layer in usage if usage[layer] >= 0.01 * total]

    if not args.fit:
        return

    # Least squares: capacitance of each net against its length on each layer
    # and its vias, resistance less the known cut resistance against length.
    # The thin metals share one capacitance: their thickness and spacing are
    # the same, and fitted apart their values traded places between layouts.
    matrix = numpy.array([[routes[n][0].get(l, 0.0) for l in layers] for n in nets])
    thin = [i for i, l in enumerate(layers) if l.startswith("Metal")]
    thick = [i for i in range(len(layers)) if i not in thin]
    pooled = numpy.column_stack([matrix[:, thin].sum(axis=1)] + [matrix[:, i] for i in thick])
    capacitance = numpy.array([extracted[n][1] / spread["slow"] for n in nets])
    pooled_fit, *_ = numpy.linalg.lstsq(pooled, capacitance, rcond=None)
    c_fit = numpy.zeros(len(layers))
    c_fit[thin] = pooled_fit[0]
    for column, index in enumerate(thick, start=1):
        c_fit[index] = pooled_fit[column]
    via_total = numpy.array([sum(count * via_ohms.get(cut, 0.0) for cut, count in routes[n][1].items()) for n in nets])
    r_fit, *_ = numpy.linalg.lstsq(matrix, numpy.array([resistance[n] for n in nets]) - via_total, rcond=None)
    fitted = matrix @ c_fit
    error = numpy.abs(fitted - capacitance) / numpy.maximum(capacitance, 1e-3)
    print("\nFitted values at nominal (capacitance fF/um, resistance ohm/um), and the platform's:")
    for index, layer in enumerate(layers):
        print(f"  {layer:10s} C {c_fit[index]:.4f}  R {r_fit[index]:.4f}   routed {usage[layer]:.0f} um")
    print(f"  median error of the capacitance fit {100 * numpy.median(error):.1f}%")
    for index, layer in enumerate(layers):
        if c_fit[index] <= 0 or r_fit[index] <= 0:
            sys.exit(f"wire table: fit gave a value of 0 or less on {layer}; too few nets use it")

    # Placement has one wire value: the platform's, scaled by what its estimate
    # missed of the extraction on the same nets of 200 um and more at the slow
    # corner
    placement = None
    if args.placement:
        text = open(args.rc_script).read()
        match = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", text)
        if not match or args.placement not in sums or sums[args.placement][1] is None:
            sys.exit("wire table: no placement wire value or placement estimate to scale")
        r_now, c_now = float(match.group(1)) * 1000, float(match.group(2)) * 1000
        c_ratio, r_ratio = sums[args.placement]
        placement = (r_now / r_ratio, c_now / c_ratio / spread["slow"])
        print(f"  placement wire R {placement[0]:.4f} ohm/um, C {placement[1]:.4f} fF/um at nominal "
              f"(platform {r_now:.4f}, {c_now:.4f})")

    with open(args.fit, "w") as out:
        out.write("# " + "=" * 76 + "\n# layer_rc.tcl  Layer values for estimates, fitted to the flow's extraction\n"
                  "# " + "=" * 76 + "\n\n")
        out.write(f"# Written by scripts/wire_table.py from {len(nets)} sampled nets of one\n"
                  "# routed layout: capacitance and resistance per micron of each layer fitted\n"
                  "# by least squares to the flow's extraction, capacitance scaled for each\n"
                  "# corner as the extraction is. Do not edit; run make layer-rc.\n\n")
        # A layer that is not fitted keeps the platform's value at every corner,
        # since a corner's value left unset falls back to the LEF's.
        platform = dict((m.group(1), (float(m.group(2)), float(m.group(3)))) for m in re.finditer(
            r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", open(args.rc_script).read()))
        for corner, scale in spread.items():
            out.write(f"# {corner}\n")
            for layer in usage:
                if layer not in layers and layer in platform:
                    out.write(f"set_layer_rc -corner {corner} -layer {layer:9s} -resistance {platform[layer][0]:.5e} "
                              f"-capacitance {platform[layer][1]:.5e}\n")
            for index, layer in enumerate(layers):
                out.write(f"set_layer_rc -corner {corner} -layer {layer:9s} -resistance {r_fit[index] / 1000:.5e} "
                          f"-capacitance {c_fit[index] * scale / 1000:.5e}\n")
            clock = layers.index(args.clock_layer)
            out.write(f"set_wire_rc -corner {corner} -clock -resistance {r_fit[clock] / 1000:.5e} "
                      f"-capacitance {c_fit[clock] * scale / 1000:.5e}\n")
            if placement:
                out.write(f"set_wire_rc -corner {corner} -signal -resistance {placement[0] / 1000:.5e} "
                          f"-capacitance {placement[1] * scale / 1000:.5e}\n")
            out.write("\n")
    print(f"wire table: layer values written to {args.fit}")


if __name__ == "__main__":
    main()
