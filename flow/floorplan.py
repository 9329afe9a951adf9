#!/usr/bin/env python3
# ============================================================================
# floorplan.py  Outline, macro rows, pins and regions from cell areas
# ============================================================================

import json
import math
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
FORWARD_CHANNEL = 30.0
REGFILE_SHARE = 0.95
MAX_REGION_DENSITY = 0.90
WRAPPER_STRIP = 24.0
GRID = 0.005


def snap(value, step):
    return round(value / step) * step


def down(value, step):
    return math.floor(value / step + 1e-9) * step


def tcl_pattern(prefix):
    return re.sub(r"([\[\]])", r"\\\1", prefix) + "*"


def box(x1, y1, x2, y2):
    return [round(x1, 3), round(y1, 3), round(x2, 3), round(y2, 3)]


# ----------------------------------------------------------------------------
# Units by instance path
# ----------------------------------------------------------------------------
def unit_prefixes(lanes, last_stage, last_bits):
    units = {
        "ingress": ["u_reset.", "u_ingress.", "u_phasor.", "u_tone_bank."],
        "regfile": ["u_engine.u_regfile.", "u_engine.u_sequencer.read_select[",
                    "u_engine.u_sequencer.egress_select["],
        "engine": ["u_engine."],
        "egress": ["u_egress.", f"u_forward.stage_valid[{last_stage}]",
                   f"u_forward.g_stage[{last_stage}]."] +
                  [f"u_forward.stage_data[{bit}]$" for bit in last_bits],
    }
    for lane in range(lanes):
        units[f"lane{lane}"] = [f"g_lane[{lane}].u_lane."]
    # Each SRAM wrapper, with the read register at the macro's pins, has a
    # strip of its own in front of them
    for lane in range(lanes):
        for side in "ab":
            units[f"g_lane[{lane}].u_lane.u_sram_{side}"] = [f"g_lane[{lane}].u_lane.u_sram_{side}."]
    for bank in (0, 1):
        for half in (0, 1):
            units[f"u_tone_bank.u_bank{bank}_sram{half}"] = [f"u_tone_bank.u_bank{bank}_sram{half}."]
    return units


def unit_of(name, units):
    # Longest prefix wins, so the register file is not counted in the engine
    best, length = None, 0
    for unit, prefixes in units.items():
        for prefix in prefixes:
            if name.startswith(prefix) and len(prefix) > length:
                best, length = unit, len(prefix)
    return best


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
def footprint(path, margin):
    # Die and signal pins of an earlier layout, which this one keeps
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x1, y1, x2, y2 = (float(v) / units for v in
                      re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    die = box(x1, y1, x2, y2)
    margin_x = snap(margin, SITE_WIDTH)
    margin_y = snap(margin, ROW_HEIGHT)
    core = box(x1 + margin_x, y1 + margin_y, x2 - margin_x, y2 - margin_y)
    placed = []
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in pins.split("\n    - ")[1:]:
        if "USE SIGNAL" not in entry:
            continue
        name = entry.split()[0]
        layer = re.search(r"LAYER (\S+)", entry).group(1)
        x, y = re.search(r"(?:FIXED|PLACED) \( (\S+) (\S+) \)", entry).groups()
        placed.append((name, layer, float(x) / units, float(y) / units))
    return die, core, placed


def outline(area, utilization, aspect, margin):
    # Die width over die height is the aspect ratio, with the core inside an
    # even margin: (w + 2m) = aspect (h + 2m) and w h = area / utilization.
    core_area = area / utilization
    b = 2 * margin * (aspect - 1)
    # The margins are rounded to the site and row later, which moves the ratio
    # by well under a tenth of a percent.
    height = (-b + math.sqrt(b * b + 4 * aspect * core_area)) / (2 * aspect)
    height = snap(height, ROW_HEIGHT)
    width = snap(core_area / height, SITE_WIDTH)
    margin_x = snap(margin, SITE_WIDTH)
    margin_y = snap(margin, ROW_HEIGHT)
    die = box(0, 0, width + 2 * margin_x, height + 2 * margin_y)
    core = box(margin_x, margin_y, margin_x + width, margin_y + height)
    return die, core


# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------
def macro_rows(macros, lanes, core, row_min_width, halo):
    by_name = {macro["name"]: macro for macro in macros}
    width = macros[0]["width"]
    height = macros[0]["height"]
    channel = 60 * SITE_WIDTH

    def bank(h, b):
        return f"u_tone_bank.u_bank{b}_sram{h}.u_macro"

    def lane(l, s):
        return f"g_lane[{l}].u_lane.u_sram_{s}.u_macro"

    north = [lane(l, s) for l in (0, 1) if l < lanes for s in "ab"]
    south = [lane(l, s) for l in (2, 3) if l < lanes for s in "ab"]
    core_width = core[2] - core[0]
    centre = (core[0] + core[2]) / 2
    west_banks = core_width < row_min_width
    if not west_banks:
        north = [bank(0, 0), bank(0, 1)] + north
        south = [bank(1, 0), bank(1, 1)] + south

    places = []
    gaps = {}
    for row, names, orient, y in (
        ("north", north, "R0", core[3] - height),
        ("south", south, "MX", core[1]),
    ):
        count = len(names)
        if count == 0:
            continue
        if west_banks:
            # Lane SRAMs only: packed to the east, then moved west until the
            # channel nearest the middle lies on it, for the clock pin
            gap = channel
            x = core[2] - count * width - (count - 1) * gap
            middles = [x + (i + 1) * width + i * gap + gap / 2 for i in range(count - 1)]
            if middles:
                nearest = min(middles, key=lambda m: abs(m - centre))
                if nearest > centre:
                    x -= nearest - centre
        else:
            # Flush with both ends of the core, with even channels between
            gap = down((core_width - count * width) / (count - 1), SITE_WIDTH) if count > 1 else 0
            x = core[0] + (core_width - count * width - (count - 1) * gap) / 2
        x = snap(x - core[0], SITE_WIDTH) + core[0]
        row_gaps = []
        for index, name in enumerate(names):
            places.append({"name": name, "x": round(x, 3), "y": round(y, 3),
                           "orient": orient, "row": row})
            if index < count - 1:
                row_gaps.append(box(x + width, y, x + width + gap, y + height))
            x += width + gap
        gaps[row] = row_gaps

    if west_banks:
        # The bank SRAMs stand upright at the west edge, paths 0-1 in the
        # north corner and 2-3 in the south one. The two of a corner face
        # each other across a channel (R90 pins east, R270 pins west), wide
        # enough for their read registers and pin wires.
        facing = 208 * SITE_WIDTH
        for group, (sram, y) in enumerate(((0, core[3] - width), (1, core[1]))):
            for column, (number, orient) in enumerate(((0, "R90"), (1, "R270"))):
                x = core[0] + column * (height + facing)
                places.append({"name": bank(sram, number), "x": round(x, 3), "y": round(y, 3),
                               "orient": orient, "row": "west"})

    missing = [place["name"] for place in places if place["name"] not in by_name]
    if missing:
        sys.exit(f"floorplan: no macro instance {missing[0]}")
    return places, gaps, west_banks


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def spread(names, low, high, pitch):
    span = (len(names) - 1) * pitch
    start = (low + high) / 2 - span / 2
    if start < low:
        sys.exit("floorplan: pins do not fit their edge")
    return [(name, start + index * pitch) for index, name in enumerate(names)]


def pins(ports, die, core, places, macro_width, macro_height, halo, pitch, chains):
    names = {port["name"] for port in ports}

    def bus(base):
        return sorted((n for n in names if n == base or n.startswith(base + "[")),
                      key=lambda n: (len(n), n))

    band = (core[1] + macro_height + halo, core[3] - macro_height - halo)
    placed = []

    west = bus("tone_valid") + bus("tone_ready") + bus("tone_data")
    for name, y in spread(west, band[0], band[1], pitch):
        placed.append((name, "Metal3", die[0], y))

    east = bus("result_valid") + bus("result_ready") + bus("result_data") + \
        bus("fwd_valid") + bus("fwd_data")
    for name, y in spread(east, band[0], band[1], pitch):
        placed.append((name, "Metal3", die[2], y))

    # South pins go through the free stretches of the south edge: the
    # channels of the south row and any stretch without SRAMs. The clock
    # takes the stretch at the middle.
    centre = (core[0] + core[2]) / 2
    taken = sorted((p["x"] - halo, p["x"] + (macro_height if p["orient"] in ("R90", "R270") else macro_width) + halo)
                   for p in places if abs(p["y"] - core[1]) < 0.01)
    channels, x = [], core[0]
    for low, high in taken:
        if low - x > 8:
            channels.append(box(x, 0, low, 0))
        x = max(x, high)
    if core[2] - x > 8:
        channels.append(box(x, 0, core[2], 0))
    middle = min(channels, key=lambda gap: abs((gap[0] + gap[2]) / 2 - centre))
    south = {id(gap): [] for gap in channels}
    south[id(middle)] += ["clk", "rst_n", "scan_en"]
    strip = (core[2] - core[0]) / chains
    for chain in range(chains):
        x = core[0] + (chain + 0.5) * strip
        nearest = min(channels, key=lambda gap: abs(min(max(x, gap[0]), gap[2]) - x))
        south[id(nearest)] += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    for gap in channels:
        group = [n for n in south[id(gap)] if n in names]
        if not group:
            continue
        low, high = gap[0] + 1.0, gap[2] - 1.0
        step = min(2.4, (high - low) / max(1, len(group)))
        if "clk" in group:
            # clk stands at the middle of the edge, even where an SRAM of
            # the south row covers it: its wire then runs in the margin below
            # the row to the nearest channel.
            placed.append(("clk", "Metal2", centre, die[1]))
            group = [n for n in group if n != "clk"]
        xs = [x for _, x in spread(group, low, high, step)]
        for name, x in zip(group, xs):
            placed.append((name, "Metal2", x, die[1]))

    missing = names - {name for name, *_ in placed}
    if missing:
        sys.exit(f"floorplan: no side for port {sorted(missing)[0]}")
    return placed


# ----------------------------------------------------------------------------
# Register file groups
# ----------------------------------------------------------------------------
def regfile_bands(cells):
    # Synthesis builds each read port's one-hot multiplexer as a tree over
    # fixed groups of registers, the same for nearly every port and bit. The
    # groups are the register sets that most single-bit read cells of that
    # size share, taken from the most frequent down while they do not
    # overlap. Each group's storage, write cells, selects and subtrees form
    # one band; cells over several groups stay in the middle band.
    registers = {r for cell in cells for r in cell["registers"]}
    counts = {}
    for cell in cells:
        size = len(cell["registers"])
        if len(cell["bits"]) == 1 and len(registers) / 8 <= size <= len(registers) / 2:
            key = frozenset(cell["registers"])
            counts[key] = counts.get(key, 0) + 1
    groups = []
    covered = set()
    for group, _ in sorted(counts.items(), key=lambda item: (-item[1], sorted(item[0]))):
        if not group & covered:
            groups.append(group)
            covered |= group
    groups.sort(key=min)

    assigned = {}
    for cell in cells:
        own = set(cell["registers"])
        for index, group in enumerate(groups):
            if own and own <= group:
                assigned[cell["name"]] = f"regfile_band{index}"
    return assigned


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
def regions(areas, units, core, places, macro_width, macro_height, halo, density,
            regfile_density, engine_density, lanes, west_banks):
    band = (core[1] + macro_height + halo + WRAPPER_STRIP, core[3] - macro_height - halo - WRAPPER_STRIP)
    east = core[2]
    middle = (band[0] + band[1]) / 2
    lane_x = min((p["x"] for p in places if ".u_sram_" in p["name"]), default=core[0]) - halo
    derived = {}

    # Ingress, phasor and tone banks: a strip at the west edge, between the
    # bank SRAMs where these stand at the west edge
    if west_banks:
        bank_east = max(p["x"] for p in places if p["row"] == "west") + macro_height + halo
        gap = (core[1] + macro_width + halo, core[3] - macro_width - halo)
    else:
        bank_east = core[0]
        gap = band
    ingress_width = areas["ingress"] / density / (gap[1] - gap[0])
    ingress_x = core[0] + ingress_width
    derived["ingress"] = [box(core[0], gap[0], ingress_x, gap[1])]

    # Egress and the last forward stage: a strip at the east edge, centred
    egress_width = max(30.0, math.sqrt(areas["egress"] / density / 4))
    egress_height = areas["egress"] / density / egress_width
    derived["egress"] = [box(east - egress_width, middle - egress_height / 2,
                             east, middle + egress_height / 2)]

    # Lanes: each takes the half of the band on its own SRAM row, from the
    # band's edge to a channel along the centre line that the forward stages
    # use. In each row the lanes are packed from the egress strip westwards,
    # in the order of their SRAMs, and the west ends of both rows meet on
    # one line, which is the engine's east edge.
    half = (band[1] - band[0]) / 2 - FORWARD_CHANNEL / 2
    rows = {}
    row_of = {}
    for lane in range(lanes):
        own = [p for p in places if p["name"].startswith(f"g_lane[{lane}].")]
        row_of[lane] = own[0]["row"]
        rows.setdefault(row_of[lane], []).append((min(p["x"] for p in own), lane))
    bands = sorted(name for name in areas if name.startswith("regfile_band"))
    columns = bands[:len(bands) // 2] + ["regfile"] + bands[len(bands) // 2:]
    regfile_area = sum(areas[name] for name in columns) / regfile_density
    spans = {}
    if engine_density > 0:
        # The engine is one block over the band's height, sized for its own
        # density, and the lanes share the rest of the row evenly.
        engine_x = max(core[0] + areas["ingress"] / density / (gap[1] - gap[0]), bank_east)
        engine_right = engine_x + (areas["engine"] / engine_density + regfile_area) / (band[1] - band[0])
        for row, members in rows.items():
            right = east - egress_width
            width = (right - engine_right) / len(members)
            for _, lane in sorted(members, reverse=True):
                spans[lane] = [right - width, right]
                right -= width
    else:
        for row, members in rows.items():
            right = east - egress_width
            for _, lane in sorted(members, reverse=True):
                width = areas[f"lane{lane}"] / density / half
                spans[lane] = [right - width, right]
                right -= width
        engine_right = min(span[0] for span in spans.values()) if spans else east - egress_width
        for row, members in rows.items():
            spans[min(members)[1]][0] = engine_right
    for lane, (x1, x2) in spans.items():
        if row_of[lane] == "north":
            derived[f"lane{lane}"] = [box(x1, band[1] - half, x2, band[1])]
        else:
            derived[f"lane{lane}"] = [box(x1, band[0], x2, band[0] + half)]

    # Engine: the rest of the centre, from the ingress to the lanes. West of
    # the SRAM rows it takes the core's full height, and beside the ingress
    # the room east of the bank SRAMs.
    engine_x = max(ingress_x, bank_east)
    if engine_right <= engine_x:
        sys.exit("floorplan: the lanes leave the engine no room")
    if engine_density > 0:
        derived["engine"] = [box(engine_x, band[0], engine_right, band[1])]
    else:
        derived["engine"] = [box(engine_x, core[1], min(lane_x, engine_right), core[3])]
        if engine_right > lane_x:
            derived["engine"].append(box(lane_x, band[0], engine_right, band[1]))
    if west_banks and ingress_x > bank_east and engine_density <= 0:
        derived["engine"] += [box(bank_east, core[1], ingress_x, gap[0]),
                              box(bank_east, gap[1], ingress_x, core[3])]

    # Register file: a box in the middle of the engine. Its register groups
    # stand in bands above and below a middle band, which holds the cells
    # that join groups (the tops of the read trees, write decode).
    span = engine_right - engine_x
    regfile_width = min(span * REGFILE_SHARE, math.sqrt(regfile_area))
    regfile_height = regfile_area / regfile_width
    x = (engine_x + engine_right) / 2 - regfile_width / 2
    y = middle + regfile_height / 2
    for name in columns:
        height = regfile_height * areas[name] / sum(areas[c] for c in columns)
        derived[name] = [box(x, y - height, x + regfile_width, y)]
        y -= height

    # Wrapper strips in front of the pins
    for place in places:
        x, y = place["x"], place["y"]
        if place["orient"] == "R0":
            strip = box(x, y - halo - WRAPPER_STRIP, x + macro_width, y - halo)
        elif place["orient"] == "MX":
            strip = box(x, y + macro_height + halo, x + macro_width, y + macro_height + halo + WRAPPER_STRIP)
        elif place["orient"] == "R90":
            strip = box(x + macro_height + halo, y, x + macro_height + halo + WRAPPER_STRIP, y + macro_width)
        else:
            strip = box(x - halo - WRAPPER_STRIP, y, x - halo, y + macro_width)
        derived[place["name"].rsplit(".", 1)[0]] = [strip]

    # The engine's own density counts the room that the register file leaves
    result = []
    for name, boxes in derived.items():
        area = sum(area_box_area(b) for b in boxes)
        if name == "engine":
            area -= sum(area_box_area(derived[c][0]) for c in columns)
        result.append({
            "name": name,
            "boxes": boxes,
            "patterns": [tcl_pattern(prefix) for prefix in units.get(name, [])],
            "cell_area": round(areas[name], 1),
            "density": round(areas[name] / area, 3) if area > 0 else 0,
        })
    return result


def area_box_area(b):
    return (b[2] - b[0]) * (b[3] - b[1])


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def main():
    design = json.load(open(sys.argv[1]))
    settings = design["settings"]
    lanes = int(settings["lanes"])
    halo = float(settings["macro_halo"])

    stages = [int(m.group(1)) for m in
              (re.match(r"u_forward\.stage_valid\[(\d+)\]", c["name"]) for c in design["cells"]) if m]
    last_stage = max(stages, default=0)
    # Synthesis flattens the stage registers, so the last stage holds the
    # top slice of the data bits
    bits = [int(m.group(1)) for m in
            (re.match(r"u_forward\.stage_data\[(\d+)\]\$", c["name"]) for c in design["cells"]) if m]
    width = (max(bits) + 1) // (last_stage + 1) if bits else 0
    last_bits = range(last_stage * width, (last_stage + 1) * width)
    units = unit_prefixes(lanes, last_stage, last_bits)

    areas = {unit: 0.0 for unit in units}
    cell_area = 0.0
    regfile_cells = []
    for cell in design["cells"]:
        cell_area += cell["area"]
        unit = unit_of(cell["name"], units)
        if unit == "regfile":
            regfile_cells.append(cell)
        elif unit:
            areas[unit] += cell["area"]
    region_cells = regfile_bands(regfile_cells)
    for cell in regfile_cells:
        unit = region_cells.get(cell["name"], "regfile")
        areas[unit] = areas.get(unit, 0.0) + cell["area"]
    macros = design["macros"]
    macro_area = sum(m["width"] * m["height"] for m in macros)

    placed_area = cell_area * float(settings["placed_growth"])
    kept_pins = None
    if settings.get("footprint"):
        die, core, kept_pins = footprint(settings["footprint"], float(settings["core_margin"]))
    else:
        die, core = outline(placed_area + macro_area, float(settings["utilization"]),
                            float(settings["aspect"]), float(settings["core_margin"]))
    places, gaps, west_banks = macro_rows(macros, lanes, core, float(settings["row_min_width"]), halo)
    width, height = macros[0]["width"], macros[0]["height"]

    keepouts = []
    for place in places:
        if place["orient"] in ("R90", "R270"):
            w, h = height, width
        else:
            w, h = width, height
        keepouts.append(box(max(core[0], place["x"] - halo), max(core[1], place["y"] - halo),
                            min(core[2], place["x"] + w + halo), min(core[3], place["y"] + h + halo)))
    channels = [gap for row in gaps.values() for gap in row]

    placed_pins = pins(design["ports"], die, core, places, width, height, halo,
                       float(settings["pin_pitch"]), int(settings["scan_chains"]))
    if kept_pins is not None:
        ports = {port["name"] for port in design["ports"]}
        kept = {name for name, *_ in kept_pins}
        if ports != kept:
            sys.exit(f"floorplan: the footprint's pins differ from the ports: {sorted(ports ^ kept)[:4]}")
        placed_pins = kept_pins
    # Regions hold the cells as placed, so their densities are divided by the
    # same growth as the core. The register file is flops and multiplexers,
    # which repair hardly grows, and its size sets the longest write and read
    # wires, so it keeps its own density.
    growth = float(settings["placed_growth"])
    region_list = regions(areas, units, core, places, width, height, halo,
                          float(settings["region_density"]) / growth,
                          float(settings["regfile_density"]), float(settings.get("engine_density", 0)),
                          lanes, west_banks)

    crowded = [r for r in region_list if r["boxes"] and r["density"] > MAX_REGION_DENSITY]
    if crowded:
        sys.exit(f"floorplan: region {crowded[0]['name']} would be {crowded[0]['density']:.2f} full; "
                 f"the lanes and the register file leave the engine too little room")

    plan = {
        "die": die,
        "footprint": settings.get("footprint") or None,
        "core": core,
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "placed_growth": float(settings["placed_growth"]),
        "utilization": round((placed_area + macro_area) / area_box_area(core), 4),
        "synthesized_utilization": round((cell_area + macro_area) / area_box_area(core), 4),
        "west_banks": west_banks,
        "macros": places,
        "keepouts": keepouts,
        "channels": channels,
        "pins": [{"name": n, "layer": l, "x": round(x, 3), "y": round(y, 3)} for n, l, x, y in placed_pins],
        "regions": region_list,
    }
    json.dump(plan, open(sys.argv[2], "w"), indent=1)

    # The same plan as Tcl lists for the floorplan stage
    with open(sys.argv[3], "w") as out:
        out.write(f"set die_area {{{' '.join(map(str, die))}}}\n")
        out.write(f"set core_area {{{' '.join(map(str, core))}}}\n")
        out.write("set macro_places {\n")
        for p in places:
            out.write(f"    {{{{{p['name']}}} {p['x']} {p['y']} {p['orient']}}}\n")
        out.write("}\nset keepouts {\n")
        for b in keepouts + channels:
            out.write(f"    {{{' '.join(map(str, b))}}}\n")
        out.write("}\nset pin_places {\n")
        for n, l, x, y in placed_pins:
            out.write(f"    {{{{{n}}} {l} {round(x, 3)} {round(y, 3)}}}\n")
        out.write("}\nset region_plan {\n")
        for r in region_list:
            patterns = " ".join("{" + p + "}" for p in r["patterns"])
            boxes = " ".join("{" + " ".join(map(str, b)) + "}" for b in r["boxes"])
            out.write(f"    {{{r['name']} {{{boxes}}} {{{patterns}}}}}\n")
        out.write("}\nset region_cells {\n")
        for region in sorted(set(region_cells.values())):
            names = " ".join("{" + name + "}" for name, r in region_cells.items() if r == region)
            out.write(f"    {region} {{{names}}}\n")
        out.write("}\n")

    print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um, core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um, utilization {plan['utilization']:.3f} as placed "
          f"({plan['synthesized_utilization']:.3f} as synthesized), "
          f"banks {'west' if west_banks else 'in rows'}")
    for r in region_list:
        if not r["boxes"]:
            continue
        shape = ", ".join(f"{b[2] - b[0]:.1f} x {b[3] - b[1]:.1f}" for b in r["boxes"])
        print(f"region {r['name']:8s} {shape} um  cells {r['cell_area'] / 1e6:.3f} mm2  "
              f"density {r['density']:.2f}")


if __name__ == "__main__":
    main()
