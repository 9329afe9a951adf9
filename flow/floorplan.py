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
def unit_prefixes(lanes, last_stage):
    units = {
        "ingress": ["u_reset.", "u_ingress.", "u_phasor.", "u_tone_bank."],
        "regfile": ["u_engine.u_regfile."],
        "engine": ["u_engine."],
        "egress": ["u_egress.", f"u_forward.stage_valid[{last_stage}]",
                   f"u_forward.stage_data[{last_stage}]"],
    }
    for lane in range(lanes):
        units[f"lane{lane}"] = [f"g_lane[{lane}].u_lane."]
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
def macro_rows(macros, lanes, core, row_min_width):
    by_name = {macro["name"]: macro for macro in macros}
    width = macros[0]["width"]
    height = macros[0]["height"]

    def bank(h, b):
        return f"u_tone_bank.u_bank{b}_sram{h}.u_macro"

    def lane(l, s):
        return f"g_lane[{l}].u_lane.u_sram_{s}.u_macro"

    north = [lane(l, s) for l in (0, 1) if l < lanes for s in "ab"]
    south = [lane(l, s) for l in (2, 3) if l < lanes for s in "ab"]
    core_width = core[2] - core[0]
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
        # Flush with both ends of the core, with even channels between
        gap = (core_width - count * width) / (count - 1) if count > 1 else 0
        gap = down(gap, SITE_WIDTH)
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
        # Narrow core: the bank SRAMs stand upright in two columns at the west
        # edge, turned so that their pins face east, paths 0-1 north.
        band_bottom = core[1] + height
        band_top = core[3] - height
        middle = (band_bottom + band_top) / 2
        for index, (h, b) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
            column = index % 2
            north_half = index < 2
            x = core[0] + column * (height + 2 * SITE_WIDTH * 40)
            y = middle + 10 if north_half else middle - 10 - width
            places.append({"name": bank(h, b), "x": round(snap(x - core[0], SITE_WIDTH) + core[0], 3),
                           "y": round(snap(y, GRID), 3), "orient": "R90", "row": "west"})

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


def pins(ports, die, core, gaps, macro_height, halo, pitch, chains):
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

    # South pins go through the channels of the south row; the clock takes
    # the middle of the centre channel.
    centre = (core[0] + core[2]) / 2
    channels = gaps.get("south") or [box(centre - 20, 0, centre + 20, 0)]
    middle = min(channels, key=lambda gap: abs((gap[0] + gap[2]) / 2 - centre))
    south = {id(gap): [] for gap in channels}
    south[id(middle)] += ["clk", "rst_n", "scan_en"]
    strip = (core[2] - core[0]) / chains
    for chain in range(chains):
        x = core[0] + (chain + 0.5) * strip
        nearest = min(channels, key=lambda gap: abs((gap[0] + gap[2]) / 2 - x))
        south[id(nearest)] += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    for gap in channels:
        group = [n for n in south[id(gap)] if n in names]
        if not group:
            continue
        low, high = gap[0] + 1.0, gap[2] - 1.0
        step = min(2.4, (high - low) / max(1, len(group)))
        if "clk" in group:
            # clk first at the centre, the rest alternating either side
            rest = [n for n in group if n != "clk"]
            xs = [centre]
            for index, _ in enumerate(rest):
                side = 1 if index % 2 == 0 else -1
                xs.append(centre + side * step * (index // 2 + 1))
            group = ["clk"] + rest
        else:
            xs = [x for _, x in spread(group, low, high, step)]
        for name, x in zip(group, xs):
            placed.append((name, "Metal2", x, die[1]))

    missing = names - {name for name, *_ in placed}
    if missing:
        sys.exit(f"floorplan: no side for port {sorted(missing)[0]}")
    return placed


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
def regions(areas, units, core, places, macro_width, macro_height, halo, density,
            lanes, west_banks):
    band = (core[1] + macro_height + halo, core[3] - macro_height - halo)
    band_height = band[1] - band[0]
    west = core[0] + (2 * macro_height + 2 * SITE_WIDTH * 40 + halo if west_banks else 0)
    east = core[2]
    lane_x = min((p["x"] for p in places if ".u_sram_" in p["name"]), default=west)
    derived = {}

    # Ingress, phasor and tone banks: a strip at the west edge
    ingress_width = areas["ingress"] / density / band_height
    derived["ingress"] = box(west, band[0], west + ingress_width, band[1])

    # Egress and the last forward stage: a strip at the east edge, centred
    egress_width = max(30.0, math.sqrt(areas["egress"] / density / 4))
    egress_height = areas["egress"] / density / egress_width
    middle = (band[0] + band[1]) / 2
    derived["egress"] = box(east - egress_width, middle - egress_height / 2,
                            east, middle + egress_height / 2)

    # Engine: west half of the centre, ending at the first lane SRAMs
    engine_area = areas["engine"] + areas["regfile"]
    engine_width = engine_area / density / band_height
    derived["engine"] = box(lane_x - halo - engine_width, band[0], lane_x - halo, band[1])

    # Register file: in the middle of the engine, as square as the engine allows
    regfile_area = areas["regfile"] / density
    regfile_width = min(engine_width * 0.9, math.sqrt(regfile_area))
    regfile_height = regfile_area / regfile_width
    centre_x = lane_x - halo - engine_width / 2
    derived["regfile"] = box(centre_x - regfile_width / 2, middle - regfile_height / 2,
                             centre_x + regfile_width / 2, middle + regfile_height / 2)

    # Lanes: quadrants east of the engine, each along its own SRAMs
    for lane in range(lanes):
        own = [p for p in places if p["name"].startswith(f"g_lane[{lane}].")]
        x1 = min(p["x"] for p in own)
        x2 = max(p["x"] for p in own) + macro_width
        x1 = max(x1 - halo, lane_x - halo)
        x2 = min(x2 + halo, east - egress_width if lane % 2 == 1 else x2 + halo)
        north = own[0]["row"] == "north"
        area = areas[f"lane{lane}"] / density
        height = min(band_height / 2, area / (x2 - x1))
        if north:
            derived[f"lane{lane}"] = box(x1, band[1] - height, x2, band[1])
        else:
            derived[f"lane{lane}"] = box(x1, band[0], x2, band[0] + height)

    # The engine box holds the register file too
    areas = dict(areas, engine=engine_area)
    result = []
    for name, area_box in derived.items():
        area = area_box_area(area_box)
        if name == "engine":
            area = area_box_area(area_box)
        result.append({
            "name": name,
            "box": area_box,
            "patterns": [tcl_pattern(prefix) for prefix in units[name]],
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
    units = unit_prefixes(lanes, last_stage)

    areas = {unit: 0.0 for unit in units}
    cell_area = 0.0
    for cell in design["cells"]:
        cell_area += cell["area"]
        unit = unit_of(cell["name"], units)
        if unit:
            areas[unit] += cell["area"]
    macros = design["macros"]
    macro_area = sum(m["width"] * m["height"] for m in macros)

    die, core = outline(cell_area + macro_area, float(settings["utilization"]),
                        float(settings["aspect"]), float(settings["core_margin"]))
    places, gaps, west_banks = macro_rows(macros, lanes, core, float(settings["row_min_width"]))
    width, height = macros[0]["width"], macros[0]["height"]

    keepouts = []
    for place in places:
        if place["orient"] == "R90":
            w, h = height, width
        else:
            w, h = width, height
        keepouts.append(box(max(core[0], place["x"] - halo), max(core[1], place["y"] - halo),
                            min(core[2], place["x"] + w + halo), min(core[3], place["y"] + h + halo)))
    channels = [gap for row in gaps.values() for gap in row]

    placed_pins = pins(design["ports"], die, core, gaps, height, halo,
                       float(settings["pin_pitch"]), int(settings["scan_chains"]))
    region_list = regions(areas, units, core, places, width, height, halo,
                          float(settings["region_density"]), lanes, west_banks)

    plan = {
        "die": die,
        "core": core,
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "utilization": round((cell_area + macro_area) / area_box_area(core), 4),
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
            out.write(f"    {{{r['name']} {{{' '.join(map(str, r['box']))}}} {{{patterns}}}}}\n")
        out.write("}\n")

    print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um, core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um, utilization {plan['utilization']:.3f}, "
          f"banks {'west' if west_banks else 'in rows'}")
    for r in region_list:
        b = r["box"]
        print(f"region {r['name']:8s} {b[2] - b[0]:8.1f} x {b[3] - b[1]:7.1f} um  "
              f"cells {r['cell_area'] / 1e6:6.3f} mm2  density {r['density']:.2f}")


if __name__ == "__main__":
    main()
