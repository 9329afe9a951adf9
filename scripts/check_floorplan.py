#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed layout against floorplan and scan targets
# ============================================================================

import argparse
import json
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION = 0.62
# The plan and the final layout must come within two points of 62%. After
# placement the clock tree, hold cells and the last repair are still to come,
# so that stage is only held to a wider band.
UTILIZATION_TOLERANCE = 0.02
PLACED_UTILIZATION = (0.56, 0.66)
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
SCAN_CHAINS = 8
SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CLOCK_OFFSET = 1.0
EDGES = {
    "west": ("tone_",),
    "east": ("result_", "fwd_"),
    "south": ("clk", "rst_n", "scan_"),
}

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


# ----------------------------------------------------------------------------
# DEF and LEF reading
# ----------------------------------------------------------------------------
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(path, section):
    """Statements of one DEF section, each as a list of words."""
    inside = False
    current = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            break
        current += words
        if words[-1] == ";":
            yield current
            current = []


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set(),
              "supply_pins": set()}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            layout["dbu"] = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", line)]
            layout["die"] = numbers[:4]
            break
    dbu = layout["dbu"]
    layout["die"] = [value / dbu for value in layout["die"]]

    for words in statements(path, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu, words[at + 5], status)
        layout["components"][name] = (master, place)

    for words in statements(path, "PINS"):
        if words[0] != "-":
            continue
        name = words[1]
        if "POWER" in words or "GROUND" in words:
            layout["supply_pins"].update(w for w in words if w in SIGNAL_LAYERS + ["TopMetal2"])
            continue
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu)
        layout["pins"][name] = (layer, place)

    for words in statements(path, "NETS"):
        if words[0] != "-":
            continue
        pins = []
        at = 2
        while at < len(words) and words[at] == "(":
            pins.append((words[at + 1], words[at + 2]))
            at += 4
        layout["nets"][words[1]] = pins

    for words in statements(path, "BLOCKAGES"):
        # A soft blockage only keeps room free in global placement (the
        # clock root's site), and is no keep-out.
        if "PLACEMENT" in words and "RECT" in words and "SOFT" not in words:
            numbers = [float(w) / dbu for w in words if re.fullmatch(r"-?\d+", w)]
            layout["blockages"].append(numbers[-4:])

    for words in statements(path, "SPECIALNETS"):
        layout["special_layers"].update(w for w in words if w in SIGNAL_LAYERS + ["TopMetal2"])
    return layout


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_outline(layout, plan, sizes, final):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check(width > height, f"long axis west to east ({width:.1f} x {height:.1f} um)")
    check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
          f"outline ratio {width / height:.3f} within {ASPECT_TOLERANCE} of {ASPECT}")

    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, place in layout["components"].values():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        w, h = sizes[master]
        used += w * h
    utilization = used / core_area
    sized = plan.get("utilization")
    low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE
    check(sized is not None and low <= sized <= high,
          f"core sized for {sized} of the area as placed, within {low:.2f} to {high:.2f}")
    if final:
        low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE
        check(low <= utilization <= high,
              f"utilization {utilization:.3f} as placed within {low:.2f} to {high:.2f}")
    else:
        low, high = PLACED_UTILIZATION
        check(low <= utilization <= high,
              f"utilization {utilization:.3f} after placement within {low:.2f} to {high:.2f}")


def check_macros(layout, plan, sizes):
    core = plan["core"]
    srams = {plain(n): place for n, (m, place) in layout["components"].items() if m == SRAM_MASTER}
    check(len(srams) == 12, f"{len(srams)} SRAMs of 12")
    width, height = sizes[SRAM_MASTER]
    rows = {"north": [], "south": [], "other": []}
    for name, place in srams.items():
        if place is None:
            check(False, f"{name} is placed")
            continue
        x, y, orient, status = place
        if orient == "N" and abs(y + height - core[3]) < 0.01:
            rows["north"].append((x, name))
        elif orient == "FS" and abs(y - core[1]) < 0.01:
            rows["south"].append((x, name))
        else:
            rows["other"].append((x, name))
        check(status == "FIXED", f"{name} fixed")
    west_banks = plan.get("west_banks", False)
    if west_banks:
        # Narrow core: the bank SRAMs stand turned at the west edge, those of
        # paths 0-1 north of the middle and 2-3 south of it, pins facing
        banks = [(x, name) for x, name in rows["other"] if name.startswith("u_tone_bank.")]
        middle = (core[1] + core[3]) / 2
        good = len(banks) == 4 and len(rows["other"]) == 4
        for x, name in banks:
            x, y, orient, status = srams[name]
            half = 0 if y > middle else 1
            good = good and turned(orient) and f"_sram{half}.u_macro" in name \
                and x < core[0] + 3 * height + 1
        check(good, "bank SRAMs turned at the west edge, paths 0-1 north and 2-3 south")
        check(not any(name.startswith("u_tone_bank.") for _, name in rows["north"] + rows["south"]),
              "rows hold lane SRAMs only")
    else:
        check(not rows["other"], "every SRAM flush with the north core edge (R0) or the south one (MX)")

    for row, paths in (("north", (0, 1)), ("south", (2, 3))):
        names = [name for _, name in sorted(rows[row])]
        banks = [n for n in names if n.startswith("u_tone_bank.")]
        lanes = [n for n in names if n.startswith("g_lane[")]
        if not west_banks:
            check(names[:2] == sorted(banks) and len(banks) == 2,
                  f"{row} row starts at the west end with its two bank SRAMs")
            half = 0 if row == "north" else 1
            check(all(f"_sram{half}.u_macro" in n for n in banks),
                  f"{row} bank SRAMs hold paths {paths[0]} and {paths[1]}")
        owners = [int(re.match(r"g_lane\[(\d+)\]", n).group(1)) for n in lanes]
        check(owners == sorted(owners) and set(owners) <= set(paths),
              f"{row} row holds the SRAMs of lanes {paths[0]} and {paths[1]} in order")


def turned(orient):
    return orient in ("W", "E", "FW", "FE")


def check_keepouts(layout, plan, sizes):
    blockages = layout["blockages"]
    for name, (master, place) in layout["components"].items():
        if master != SRAM_MASTER or place is None:
            continue
        width, height = sizes[SRAM_MASTER]
        if turned(place[2]):
            width, height = height, width
        x, y = place[0], place[1]
        covered = any(b[0] <= x + 1e-3 and b[1] <= y + 1e-3 and b[2] >= x + width - 1e-3
                      and b[3] >= y + height - 1e-3 for b in blockages)
        check(covered, f"keep-out around {plain(name)}")

    inside = 0
    for name, (master, place) in layout["components"].items():
        if master == SRAM_MASTER or place is None or master.startswith("sg13g2_fill"):
            continue
        w, h = sizes[master]
        x, y = place[0], place[1]
        for b in blockages:
            if x < b[2] - 1e-3 and x + w > b[0] + 1e-3 and y < b[3] - 1e-3 and y + h > b[1] + 1e-3:
                inside += 1
                break
    check(inside == 0, f"{inside} cells inside keep-outs")


def check_pins(layout):
    die = layout["die"]
    centre = (die[0] + die[2]) / 2
    wrong = []
    for name, (layer, place) in layout["pins"].items():
        if layer is None or place is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = place
        side = ("west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1 else
                "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else "inside")
        expected = [edge for edge, prefixes in EDGES.items() if name.startswith(prefixes)]
        if expected != [side]:
            wrong.append(f"{name} on {side}")
        if layer not in SIGNAL_LAYERS[:5] + ["TopMetal1"]:
            wrong.append(f"{name} on {layer}")
    check(not wrong, "pin sides and layers" + (f": {', '.join(wrong[:5])}" if wrong else ""))
    clock = layout["pins"].get("clk", (None, None))[1]
    check(clock is not None and abs(clock[1] - die[1]) < 1 and abs(clock[0] - centre) <= CLOCK_OFFSET,
          f"clk at the middle of the south edge (within {CLOCK_OFFSET:.0f} um)")


def check_layers(layout, settings):
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        top = settings.get(key, "").split("-")[-1]
        check(top in SIGNAL_LAYERS, f"{key} ends at {top or 'nothing'}, at most TopMetal1")
    check(layout["supply_pins"] == {"TopMetal1"},
          f"supply pins on TopMetal1 alone ({', '.join(sorted(layout['supply_pins'])) or 'none'})")
    check("TopMetal2" not in layout["special_layers"], "no supply wire on TopMetal2")
    routed = any("TopMetal2" in line for line in open(layout["path"]) if "ROUTED" in line or "NEW" in line)
    check(not routed, "no wire on TopMetal2")


def check_scan(layout, settings, spread):
    check(settings.get("SCAN_CHAINS") == str(SCAN_CHAINS), f"flow sets {SCAN_CHAINS} scan chains")
    components = layout["components"]
    loads = {}
    for net, pins in layout["nets"].items():
        for component, pin in pins:
            if component != "PIN":
                loads.setdefault(net, []).append((component, pin))
    net_of = {}
    for net, pins in layout["nets"].items():
        for component, pin in pins:
            net_of[(component, pin)] = net
    port_net = {pin: net for net, pins in layout["nets"].items() for component, pin in pins if component == "PIN"}

    flops = {n for n, (m, _) in components.items() if m.startswith("sg13g2_sdf")}
    repeaters = ("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")

    def next_stops(net):
        # Scan inputs and scan_out ports reached through repeaters, with the
        # number of inversions on the way
        found, stack, visited = [], [(net, 0)], set()
        while stack:
            current, inversions = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for port, port_net_name in port_net.items():
                if port_net_name == current and port.startswith("scan_out["):
                    found.append(("PIN", port, inversions))
            for component, pin in loads.get(current, []):
                master = components[component][0]
                if pin == "SCD":
                    found.append((component, pin, inversions))
                elif master.startswith(repeaters) and pin == "A":
                    output = net_of.get((component, "Y" if "inv" in master else "X"))
                    stack.append((output, inversions + ("inv" in master)))
        return found

    seen = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        length = 0
        ends = False
        inverted = 0
        for _ in range(len(flops) + 2):
            if net is None:
                break
            stops = next_stops(net)
            if len(stops) != 1:
                break
            component, pin, inversions = stops[0]
            inverted += inversions
            if component == "PIN":
                ends = pin == f"scan_out[{chain}]"
                break
            if component in seen:
                break
            seen.add(component)
            length += 1
            net = net_of.get((component, "Q"))
        check(ends and inverted % 2 == 0,
              f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] ({length} flops)")
        lengths.append(length)
    check(seen == flops, f"{len(seen)} of {len(flops)} scan flops on a chain")
    check(lengths and max(lengths) - min(lengths) <= spread,
          f"chains balanced within {spread} flop{'s' if spread > 1 else ''} ({min(lengths, default=0)} to {max(lengths, default=0)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--final", action="store_true", help="judge the final layout")
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="allowed difference of chain lengths (an ECO adds flops to the nearest chains)")
    arguments = parser.parse_args()

    kit = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
    sizes = lef_sizes([f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
                       f"{kit}/sg13g2_sram/lef/{SRAM_MASTER}.lef"])
    layout = read_def(arguments.def_path)
    layout["path"] = arguments.def_path
    plan = json.load(open(arguments.plan))
    settings = read_settings(arguments.settings)

    planned = float(settings.get("UTILIZATION", "nan"))
    check(UTILIZATION - UTILIZATION_TOLERANCE <= planned <= UTILIZATION + UTILIZATION_TOLERANCE,
          f"flow sizes the core for {settings.get('UTILIZATION')}, within {UTILIZATION_TOLERANCE} of {UTILIZATION}")
    check(settings.get("ASPECT") == str(ASPECT), f"flow sets the outline to {ASPECT}:1")
    check_outline(layout, plan, sizes, arguments.final)
    check_macros(layout, plan, sizes)
    check_keepouts(layout, plan, sizes)
    check_pins(layout)
    check_layers(layout, settings)
    check_scan(layout, settings, arguments.chain_spread)

    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
