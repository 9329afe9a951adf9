#!/usr/bin/env python3
# ============================================================================
# check_views.py  Hand-off views read back against the design
# ============================================================================

import argparse
import bisect
import glob
import hashlib
import json
import os
import re
import sys

TOP = "pde"
CORNERS = ["slow", "fast"]
VIEW_FILES = ["gds", "lef", "slow.lib", "fast.lib", "v", "spef", "sdc"]

# Pin layers by edge
PIN_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2"}
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SOC_LAYERS = ["TopMetal2"]
SUPPLY_LAYER = "TopMetal1"

# Sign-off drives each port's extracted net and credits clock reconvergence,
# where the check can only load a model pin with its lumped capacitance, so
# model and sign-off slacks are held to agree within this band (ns).
TOLERANCE = 0.25

# Scan ports of the shift-mode models, with the arcs that each must carry
SCAN_ARCS = {"scan_en": ("input", ["setup_rising", "hold_rising"]),
             "scan_in": ("input", ["setup_rising", "hold_rising"]),
             "scan_out": ("output", ["rising_edge"])}

# Slews (ns) and load (pF) at which the two corners' models are compared
SPEED_POINT = {"related_pin_transition": 0.1, "constrained_pin_transition": 0.1,
               "input_net_transition": 0.1, "total_output_net_capacitance": 0.01}

failures = []


class ViewError(Exception):
    pass


def check(condition, item, message):
    print(f"{'PASS' if condition else 'FAIL'} {item}: {message}")
    if not condition:
        failures.append(item)


def attempt(item, function, *arguments):
    """Run one item; a missing file or an unreadable line fails it."""
    try:
        return function(*arguments)
    except (OSError, ViewError, ValueError, KeyError, IndexError) as error:
        check(False, item, str(error))
        return None


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def base(port):
    return port.split("[")[0]


# ----------------------------------------------------------------------------
# Port table of the interface chapter
# ----------------------------------------------------------------------------
def rst_table(lines, start):
    """Rows of the simple table that begins at or after line start."""
    index = start
    while not re.match(r"^=+( +=+)+\s*$", lines[index]):
        index += 1
    rule = lines[index]
    spans = [match.span() for match in re.finditer(r"=+", rule)]
    rows = []
    rules = 1
    index += 1
    while rules < 3:
        line = lines[index]
        index += 1
        if re.match(r"^=+( +=+)+\s*$", line):
            rules += 1
            continue
        if rules == 2 and line.strip():
            cells = [line[begin:(spans[number + 1][0] if number + 1 < len(spans) else len(line))].strip()
                     for number, (begin, _) in enumerate(spans)]
            rows.append(cells)
    return rows


def interface_ports(path):
    lines = open(path).read().splitlines()
    heading = next((number for number, line in enumerate(lines) if line.strip() == "1 Ports"), None)
    if heading is None:
        raise ViewError(f"{path}: no section '1 Ports'")
    ports = {}
    for cells in rst_table(lines, heading):
        name, direction, width, edge = cells[0], cells[1], cells[2], cells[3]
        if direction not in ("in", "out") or not width.isdigit() or edge not in PIN_LAYERS:
            raise ViewError(f"{path}: cannot read port row {cells}")
        for bit in bits(name, int(width)):
            ports[bit] = ("input" if direction == "in" else "output", edge)
    if not ports:
        raise ViewError(f"{path}: port table is empty")
    return ports


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
LEF_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE",
               "SHAPE", "ANTENNAMODEL"}


def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}, "name": None}
    pin = None
    target = None
    layer = None
    section = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        where = f"{path}:{number}"
        if head == "END":
            if words[1:] == ["LIBRARY"] and not section:
                continue
            if not section:
                raise ViewError(f"{where}: END outside any section")
            closed = section.pop()
            if closed == "PIN":
                pin = None
            if closed in ("PORT", "OBS"):
                target = None
            continue
        if head in ("UNITS", "MACRO", "PIN", "PORT", "OBS"):
            section.append(head)
            if head == "MACRO":
                macro["name"] = words[1]
            elif head == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            elif head == "PORT":
                target = pin["shapes"]
                layer = None
            elif head == "OBS":
                target = "obs"
                layer = None
            continue
        if not line.rstrip().endswith(";"):
            raise ViewError(f"{where}: cannot read '{line.strip()}'")
        if head in LEF_SKIPPED or head.startswith("ANTENNA") or (head == "DATABASE" and section[-1:] == ["UNITS"]):
            continue
        if head == "SIZE" and len(words) == 5 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif head == "USE" and pin is not None:
            pin["use"] = words[1].upper()
        elif head == "LAYER" and target is not None:
            layer = words[1]
            if target == "obs":
                macro["obstructions"].setdefault(layer, [])
        elif head == "RECT" and target is not None and layer is not None and len(words) == 6:
            rect = tuple(float(value) for value in words[1:5])
            if target == "obs":
                macro["obstructions"][layer].append(rect)
            else:
                target.append((layer, rect))
        else:
            raise ViewError(f"{where}: cannot read '{line.strip()}'")
    if section:
        raise ViewError(f"{path}: sections left open at the end: {section}")
    if macro["name"] != TOP or macro["size"] is None:
        raise ViewError(f"{path}: no MACRO {TOP} with a SIZE")
    return macro


def signal_pins(lef):
    return {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def edge_of(rect, width, height):
    left, bottom, right, top = rect
    edges = []
    if left == 0:
        edges.append("west")
    if right == width:
        edges.append("east")
    if bottom == 0:
        edges.append("south")
    if top == height:
        edges.append("north")
    return edges


def check_lef(lef, ports, pdn):
    width, height = lef["size"]
    pins = signal_pins(lef)

    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(ports) & set(pins) if pins[name]["direction"] != ports[name][0])
    check(not missing and not extra and not turned, "lef ports",
          f"{len(pins)} signal pins against {len(ports)} ports of the interface chapter"
          + (f"; missing {missing[:4]}" if missing else "") + (f"; extra {extra[:4]}" if extra else "")
          + (f"; wrong direction {turned[:4]}" if turned else ""))

    wrong_edge = []
    wrong_layer = []
    count = {}
    for name, pin in sorted(pins.items()):
        if name not in ports:
            continue
        edge = ports[name][1]
        if not pin["shapes"]:
            wrong_edge.append(f"{name} (no shape)")
            continue
        for layer, rect in pin["shapes"]:
            if edge_of(rect, width, height) != [edge]:
                wrong_edge.append(f"{name} at {rect[0]:.2f},{rect[1]:.2f} not on the {edge} edge")
            if layer != PIN_LAYERS[edge]:
                wrong_layer.append(f"{name} on {layer}, not {PIN_LAYERS[edge]}")
        count[edge] = count.get(edge, 0) + 1
    check(not wrong_edge, "lef edges",
          ", ".join(f"{count.get(edge, 0)} {edge}" for edge in PIN_LAYERS) + " pins on the die edge"
          + (f"; {len(wrong_edge)} off: {wrong_edge[:3]}" if wrong_edge else ""))
    check(not wrong_layer, "lef pin layers",
          ", ".join(f"{edge} on {layer}" for edge, layer in PIN_LAYERS.items())
          + (f"; {len(wrong_layer)} wrong: {wrong_layer[:3]}" if wrong_layer else ""))

    faults = []
    figures = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            faults.append(f"no {name} pin of USE {use}")
            continue
        layers = sorted({layer for layer, rect in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            faults.append(f"{name} on {layers}")
        lefts = sorted(rect[0] for layer, rect in pin["shapes"])
        widths = {round(rect[2] - rect[0], 3) for layer, rect in pin["shapes"]}
        pitches = {round(right - left, 3) for left, right in zip(lefts, lefts[1:])}
        if widths != {pdn["width"]} or pitches != {pdn["pitch"]}:
            faults.append(f"{name} widths {sorted(widths)} and pitches {sorted(pitches)}, "
                          f"power grid script {pdn['width']} and {pdn['pitch']}")
        figures.append(f"{name} {len(lefts)} straps")
    check(not faults, "lef supply pins",
          f"{', '.join(figures)} on {SUPPLY_LAYER}, {pdn['width']} um wide at {pdn['pitch']} um"
          + (f"; {'; '.join(faults)}" if faults else ""))

    obstructed = set(lef["obstructions"])
    used = obstructed | {layer for pin in lef["pins"].values() for layer, rect in pin["shapes"]}
    whole = [layer for layer in BLOCK_LAYERS
             if (0.0, 0.0, width, height) in lef["obstructions"].get(layer, [])]
    absent = [layer for layer in BLOCK_LAYERS if layer not in whole]
    soc = [layer for layer in SOC_LAYERS if layer in used]
    check(not absent and not soc, "lef obstructions",
          f"whole die obstructed on {', '.join(whole) or 'no layer'}; "
          f"{', '.join(SOC_LAYERS)} {'used' if soc else 'free'}"
          + (f"; not obstructed whole on {absent}" if absent else ""))


def power_grid(path):
    text = open(path).read()
    match = re.search(rf"add_pdn_stripe\s+-grid\s+core\s+-layer\s+{SUPPLY_LAYER}\s+-width\s+(\S+)\s+-pitch\s+(\S+)", text)
    if not match:
        raise ViewError(f"{path}: no {SUPPLY_LAYER} stripe of the core grid")
    return {"width": float(match.group(1)), "pitch": float(match.group(2))}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.arguments[:1] == [name])]


def liberty_tokens(path, text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: cannot read '{text[position:position + 30].splitlines()[0]}'")
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path, open(path).read())
    index = 0

    def fault(at, text):
        raise ViewError(f"{path}:{tokens[min(at, len(tokens) - 1)][1]}: {text}")

    def arguments(at):
        values = []
        while tokens[at][0] != ")":
            if tokens[at][0] in ("(", "{", "}", ";"):
                fault(at, f"unexpected '{tokens[at][0]}' in a list")
            if tokens[at][0] != ",":
                values.append(tokens[at][0].strip('"'))
            at += 1
        return values, at + 1

    def body(at, group):
        while True:
            if at >= len(tokens):
                fault(at, f"group {group.kind} is not closed")
            name, line = tokens[at]
            if name == "}":
                return at + 1
            follower = tokens[at + 1][0] if at + 1 < len(tokens) else ""
            if follower == ":":
                at += 2
                values = []
                while tokens[at][0] != ";":
                    if tokens[at][0] in ("{", "}", ":"):
                        fault(at, f"attribute {name} is not ended")
                    values.append(tokens[at][0])
                    at += 1
                group.attributes[name] = " ".join(values).strip('"')
                at += 1
            elif follower == "(":
                values, at = arguments(at + 2)
                if tokens[at][0] == "{":
                    child = Group(name, values, line)
                    group.groups.append(child)
                    at = body(at + 1, child)
                elif tokens[at][0] == ";":
                    group.complex.setdefault(name, []).append(values)
                    at += 1
                else:
                    fault(at, f"'{name}(...)' is followed by '{tokens[at][0]}'")
            else:
                fault(at, f"cannot read '{name} {follower}'")

    if len(tokens) < 4 or tokens[0][0] != "library" or tokens[1][0] != "(":
        raise ViewError(f"{path}: no library group")
    values, index = arguments(2)
    if tokens[index][0] != "{":
        fault(index, "library group has no body")
    library = Group("library", values, tokens[0][1])
    index = body(index + 1, library)
    if index != len(tokens):
        fault(index, "text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, point)))
    low, high = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


def lookup(library, table, point):
    """Value of a table at point, a dict of template variable to value."""
    rows = [numbers(row) for row in table.complex["values"][0]]
    name = table.arguments[0]
    if name == "scalar":
        return rows[0][0]
    template = library.find("lu_table_template", name)
    if not template:
        raise ViewError(f"table template {name} is missing")
    template = template[0]
    axes = []
    for position in (1, 2):
        variable = template.attributes.get(f"variable_{position}")
        if variable is None:
            continue
        source = table if f"index_{position}" in table.complex else template
        axes.append((variable, numbers(source.complex[f"index_{position}"][0][0])))
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0] if len(rows) == 1 else [row[0] for row in rows], point[axes[0][0]])
    column = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], column, point[axes[0][0]])


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.arguments[0]] = group
        elif group.kind == "bus":
            pins.update(liberty_pins(group))
    return pins


def arcs(pin, timing_type):
    return [timing for timing in pin.find("timing")
            if timing.attributes.get("timing_type") == timing_type
            and timing.attributes.get("related_pin", "clk") == "clk"]


def check_liberty_ports(corner, library, lef, held):
    cells = library.find("cell", TOP)
    if not cells:
        raise ViewError(f"no cell {TOP}")
    pins = liberty_pins(cells[0])
    signals = signal_pins(lef)
    missing = sorted(set(signals) - set(pins))
    extra = sorted(set(pins) - set(signals))
    check(not missing and not extra, f"lib {corner} ports",
          f"{len(pins)} pins against {len(signals)} LEF signal pins"
          + (f"; missing {missing[:4]}" if missing else "") + (f"; extra {extra[:4]}" if extra else ""))

    absent = []
    for name, pin in sorted(pins.items()):
        direction = pin.attributes.get("direction")
        if name == "clk":
            needed = ["min_clock_tree_path", "max_clock_tree_path"]
        elif direction == "input":
            needed = ["setup_rising", "hold_rising"]
        else:
            needed = ["rising_edge"]
        if name in held:
            continue
        absent += [f"{name} {kind}" for kind in needed if not arcs(pin, kind)]
    check(not absent, f"lib {corner} arcs",
          f"clock tree, setup and hold, clock-to-output arcs on {len(pins) - len(held)} ports"
          + (f"; {', '.join(sorted(held))} held by case analysis in the views' constraints, no arc" if held else "")
          + (f"; {len(absent)} missing: {absent[:4]}" if absent else ""))
    return pins


# ----------------------------------------------------------------------------
# Netlist, SPEF, SDC, GDS
# ----------------------------------------------------------------------------
def read_netlist(path):
    header = []
    ports = {}
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if number == 1:
                match = re.match(rf"module\s+{TOP}\s*\((.*)$", text)
                if not match:
                    raise ViewError(f"{path}:1: no module {TOP}")
                text = match.group(1)
            if not header or not header[-1].endswith(");"):
                header.append(text)
                continue
            if not text or text.startswith("wire") or re.match(r"^\S+\s+\S+\s*\(", text):
                break
            match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;$", text)
            if not match:
                raise ViewError(f"{path}:{number}: cannot read '{text}'")
            direction, high, low, name = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            for bit in bits(name, width):
                ports[bit] = direction
    listed = [name.strip() for name in " ".join(header).rstrip(");").split(",") if name.strip()]
    undeclared = [name for name in listed if not any(base(bit) == name for bit in ports)]
    if undeclared:
        raise ViewError(f"{path}: ports without declaration {undeclared}")
    with open(path, "rb") as netlist:
        netlist.seek(max(0, os.path.getsize(path) - 200))
        if b"endmodule" not in netlist.read():
            raise ViewError(f"{path}: no endmodule at the end")
    return ports


def read_spef(path):
    names = {}
    ports = {}
    design = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            text = line.strip()
            if not text:
                if section == "ports" and ports:
                    break
                continue
            if text.startswith("*D_NET") or text.startswith("*R_NET"):
                break
            if text.startswith("*DESIGN "):
                design = text.split()[1].strip('"')
            if text in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = {"*NAME_MAP": "map", "*PORTS": "ports"}.get(text, "nets")
                continue
            words = text.split()
            if section == "map" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                ports[names.get(words[0], words[0]).replace("\\", "")] = \
                    {"I": "input", "O": "output", "B": "inout"}[words[1]]
            elif section == "nets" and words:
                continue
            elif section is None and text.startswith("*") and len(words) >= 2:
                continue
            else:
                raise ViewError(f"{path}:{number}: cannot read '{text[:60]}'")
    if design != TOP:
        raise ViewError(f"{path}: *DESIGN is {design}, not {TOP}")
    if not ports:
        raise ViewError(f"{path}: no *PORTS section")
    return ports


def sdc_ports(text):
    text = text.strip()
    match = re.match(r"^\[get_ports \{([^}]*)\}\]$", text) or re.match(r"^\[get_ports (\S+)\]$", text)
    if not match:
        raise ValueError(f"cannot read port list '{text}'")
    return match.group(1).split()


def read_sdc(path):
    constraints = {"period": None, "uncertainty": {}, "derate": {}, "input": {}, "output": {}, "load": {},
                   "held": set()}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        where = f"{path}:{number}"
        words = text.split()
        command = words[0]
        try:
            if command in ("current_design", "set_propagated_clock"):
                continue
            if command == "create_clock":
                match = re.match(r"create_clock -name clk -period (\S+) \[get_ports \{clk\}\]$", text)
                constraints["period"] = float(match.group(1))
            elif command == "set_clock_uncertainty":
                match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) clk$", text)
                constraints["uncertainty"][match.group(1)] = float(match.group(2))
            elif command == "set_timing_derate":
                match = re.match(r"set_timing_derate -(early|late) (\S+)$", text)
                constraints["derate"][match.group(1)] = float(match.group(2))
            elif command in ("set_input_delay", "set_output_delay"):
                match = re.match(r"set_\w+_delay (\S+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay"
                                 r"(?: -reference_pin \[get_pins \{[^}]*\}\])? (\[get_ports .*\])$", text)
                side = command.split("_")[1]
                for port in sdc_ports(match.group(3)):
                    constraints[side].setdefault(port, {})[match.group(2)] = float(match.group(1))
            elif command == "set_load":
                match = re.match(r"set_load -pin_load (\S+) (\[get_ports .*\])$", text)
                for port in sdc_ports(match.group(2)):
                    constraints["load"][port] = float(match.group(1))
            elif command == "set_case_analysis":
                match = re.match(r"set_case_analysis [01] (\[get_ports .*\])$", text)
                constraints["held"].update(sdc_ports(match.group(1)))
            else:
                raise ViewError(f"{where}: cannot read '{text[:60]}'")
        except (AttributeError, ValueError):
            raise ViewError(f"{where}: cannot read '{text[:60]}'")
    if constraints["period"] is None or set(constraints["uncertainty"]) != {"setup", "hold"} \
            or set(constraints["derate"]) != {"early", "late"}:
        raise ViewError(f"{path}: clock, uncertainty or derates missing")
    return constraints


def check_port_names(item, found, signals):
    missing = sorted(set(signals) - set(found))
    extra = sorted(set(found) - set(signals))
    turned = sorted(name for name in set(found) & set(signals) if found[name] != signals[name]["direction"])
    check(not missing and not extra and not turned, item,
          f"{len(found)} ports against {len(signals)} LEF signal pins"
          + (f"; missing {missing[:4]}" if missing else "") + (f"; extra {extra[:4]}" if extra else "")
          + (f"; wrong direction {turned[:4]}" if turned else ""))


def check_sdc(constraints, signals):
    unconstrained = []
    for name, pin in sorted(signals.items()):
        if name == "clk" or name in constraints["held"]:
            continue
        delays = constraints[pin["direction"]].get(name, {})
        if set(delays) != {"min", "max"}:
            unconstrained.append(name)
    check(not unconstrained, "sdc ports",
          f"clock clk at {constraints['period']} ns, minimum and maximum delays on every data port"
          + (f"; {len(unconstrained)} without: {unconstrained[:4]}" if unconstrained else ""))


def check_gds(path):
    with open(path, "rb") as stream:
        start = stream.read(4)
        if len(start) < 4 or start[2:4] != b"\x00\x02":
            raise ViewError(f"{path}: no GDS stream header")
        name = TOP.encode() + (b"\x00" if len(TOP) % 2 else b"")
        record = (4 + len(name)).to_bytes(2, "big") + b"\x06\x06" + name
        tail = b""
        found = False
        while True:
            chunk = stream.read(1 << 24)
            if not chunk:
                break
            if record in tail + chunk:
                found = True
                break
            tail = chunk[-len(record):]
    check(found, "gds", f"stream with structure {TOP}, {os.path.getsize(path):,} bytes")


# ----------------------------------------------------------------------------
# Models against the sign-off port slacks
# ----------------------------------------------------------------------------
def signoff_corner(signoff, corner):
    folders = sorted(glob.glob(os.path.join(signoff, "timing", "func", f"{corner}_*")))
    if len(folders) != 1:
        raise ViewError(f"{signoff}: expected one timing/func/{corner}_* folder, found {len(folders)}")
    path = os.path.join(folders[0], "sta.tsv")
    reference = None
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "reference":
            reference = float(fields[3])
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise ViewError(f"{path}:{number}: cannot read slack line")
            side, kind, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            port = end if kind.startswith("output") else start
            if "/" not in port:
                key = (port, side)
                slacks[key] = min(slacks.get(key, slack), slack)
    if reference is None or not slacks:
        raise ViewError(f"{path}: no reference latency or no port slack")
    return os.path.basename(folders[0]), reference, slacks


def drivers(path):
    found = []
    for line in open(path):
        match = re.match(r"set_driving_cell -lib_cell (\S+) -pin (\S+) \[get_ports \{?([^}\]]*)\}?\]", line.strip())
        if match:
            found.append((match.group(1), match.group(2), match.group(3).split()))
    if not found:
        raise ViewError(f"{path}: no set_driving_cell")
    return found


def driver_of(port, found):
    for cell, pin, patterns in found:
        for pattern in patterns:
            if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port):
                return cell, pin
    raise ViewError(f"no driver for {port}")


def kit_cell(libraries, cell, cache):
    for path in libraries:
        if path not in cache:
            cache[path] = read_liberty(path)
        found = cache[path].find("cell", cell)
        if found:
            return cache[path], found[0]
    raise ViewError(f"no kit library holds {cell}")


def drive(libraries, cell, pin, load, cache):
    """Nominal delay and slew of a driving cell into load, by edge, from a zero input slew."""
    library, group = kit_cell(libraries, cell, cache)
    timing = group.find("pin", pin)[0].find("timing")[0]
    tables = {table.kind: table for table in timing.groups}
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
    return {edge: (lookup(library, tables[f"cell_{edge}"], point), lookup(library, tables[f"{edge}_transition"], point))
            for edge in ("rise", "fall")}


def check_budgets(corner, library, pins, constraints, signoff, boundary, libraries, cache):
    folder, reference, slacks = signoff_corner(signoff, corner)
    period = constraints["period"]
    setup_margin = constraints["uncertainty"]["setup"]
    hold_margin = constraints["uncertainty"]["hold"]
    early, late = constraints["derate"]["early"], constraints["derate"]["late"]
    found = drivers(boundary)

    clock_cell, clock_pin = driver_of("clk", found)
    clock_delay, clock_slew = drive(libraries, clock_cell, clock_pin, float(pins["clk"].attributes["capacitance"]),
                                    cache)["rise"]

    # Predicted slack from the model, the views' budgets and sign-off's
    # reference latency, with the drivers that sign-off puts on the ports
    spread = {}
    unmatched = []
    for name, pin in sorted(pins.items()):
        if name == "clk" or name in constraints["held"]:
            continue
        direction = pin.attributes["direction"]
        delays = constraints[direction].get(name)
        if not delays:
            raise ViewError(f"no {direction} delay for {name} in the views' constraints")
        predicted = {}
        if direction == "input":
            cell, cell_pin = driver_of(name, found)
            edges = drive(libraries, cell, cell_pin, float(pin.attributes["capacitance"]), cache)
            setup = [lookup(library, table, {"related_pin_transition": clock_slew,
                                             "constrained_pin_transition": edges[edge][1]}) + late * edges[edge][0]
                     for timing in arcs(pin, "setup_rising") for edge in ("rise", "fall")
                     for table in timing.find(f"{edge}_constraint")]
            hold = [early * edges[edge][0] - lookup(library, table, {"related_pin_transition": clock_slew,
                                                                     "constrained_pin_transition": edges[edge][1]})
                    for timing in arcs(pin, "hold_rising") for edge in ("rise", "fall")
                    for table in timing.find(f"{edge}_constraint")]
            predicted["max"] = period - setup_margin - delays["max"] - late * reference + early * clock_delay - max(setup)
            predicted["min"] = early * reference + delays["min"] - late * clock_delay + min(hold) - hold_margin
        else:
            load = float(pin.attributes["capacitance"]) + constraints["load"].get(name, 0.0)
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
            times = [lookup(library, table, point) for timing in arcs(pin, "rising_edge")
                     for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
            predicted["max"] = period - setup_margin - delays["max"] + early * reference - late * clock_delay - max(times)
            predicted["min"] = early * clock_delay + min(times) - late * reference + delays["min"] - hold_margin
        for side, check_name in (("max", "setup"), ("min", "hold")):
            slack = slacks.get((name, side))
            if slack is None:
                unmatched.append(f"{name} {check_name}")
                continue
            spread.setdefault((check_name, direction), []).append((slack - predicted[side], name))

    # Sign-off keeps the worst path of each endpoint only, so an input's
    # figure there is exact where the input starts that path and a bound
    # above its slack elsewhere; inputs are held on the optimistic side alone.
    for check_name in ("setup", "hold"):
        outputs = sorted(spread.get((check_name, "output"), []))
        inputs = sorted(spread.get((check_name, "input"), []))
        if not outputs or not inputs:
            raise ViewError(f"no {check_name} slack of an input or an output in {folder}")
        good = abs(outputs[0][0]) <= TOLERANCE and abs(outputs[-1][0]) <= TOLERANCE and inputs[0][0] >= -TOLERANCE
        check(good and not unmatched, f"lib {corner} {check_name}",
              f"sign-off {folder} less model, outputs {outputs[0][0]:+.3f} ({outputs[0][1]}) to "
              f"{outputs[-1][0]:+.3f} ({outputs[-1][1]}), inputs {inputs[0][0]:+.3f} ({inputs[0][1]}) to "
              f"{inputs[-1][0]:+.3f} ({inputs[-1][1]}) ns; outputs within {TOLERANCE} either way, inputs "
              f"at most {TOLERANCE} below"
              + (f"; {len(unmatched)} ports without a sign-off slack: {unmatched[:4]}" if unmatched else ""))


def check_signoff_layout(signoff, gds):
    path = os.path.join(signoff, "report.json")
    report = json.load(open(path))
    digests = [value for key, value in report.get("inputs", {}).items() if key.endswith("final.gds")]
    if not digests:
        raise ViewError(f"{path}: names no final GDS among its inputs")
    digest = hashlib.sha256()
    with open(gds, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 24), b""):
            digest.update(chunk)
    check(digest.hexdigest() in digests, "signoff layout",
          f"sign-off report {report.get('verdict')} for the GDS of these views" if digest.hexdigest() in digests
          else f"{path} was made from another GDS than {gds}")


# ----------------------------------------------------------------------------
# Shift-mode models
# ----------------------------------------------------------------------------
def check_scan_arcs(corner, pins, signals):
    found = {name: 0 for name in SCAN_ARCS}
    faults = []
    for name in sorted(signals):
        if base(name) not in SCAN_ARCS:
            continue
        direction, needed = SCAN_ARCS[base(name)]
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name} absent")
            continue
        if pin.attributes.get("direction") != direction:
            faults.append(f"{name} is {pin.attributes.get('direction')}, not {direction}")
        missing = [kind for kind in needed if not arcs(pin, kind)]
        if missing:
            faults.append(f"{name} without {' or '.join(missing)} from clk")
        else:
            found[base(name)] += 1
    faults += [f"no {name} pin in the LEF" for name in SCAN_ARCS if not any(base(pin) == name for pin in signals)]
    check(not faults, f"lib {corner} scan",
          f"{found['scan_en']} scan_en and {found['scan_in']} scan_in with setup and hold to clk, "
          f"{found['scan_out']} scan_out with clock-to-output from clk"
          + (f"; {len(faults)} faults: {faults[:4]}" if faults else ""))


def port_times(library, pins):
    """Clock insertion, each input's setup plus insertion and each output's clock-to-output, at SPEED_POINT."""
    def worst(name, timing_type, kinds):
        values = [lookup(library, table, SPEED_POINT) for timing in arcs(pins[name], timing_type)
                  for table in timing.groups if table.kind in kinds]
        if not values:
            raise ViewError(f"{library.arguments[0]}: {name} has no {timing_type} arc")
        return max(values)

    insertion = worst("clk", "max_clock_tree_path", ("cell_rise", "cell_fall"))
    times = {"clk": insertion}
    for name, pin in pins.items():
        if name == "clk":
            continue
        if pin.attributes.get("direction") == "input":
            times[name] = worst(name, "setup_rising", ("rise_constraint", "fall_constraint")) + insertion
        else:
            times[name] = worst(name, "rising_edge", ("cell_rise", "cell_fall"))
    return times


# The setup figure of an input is taken with the clock insertion added,
# because a setup time alone can fall at the slow corner where the clock
# tree slows more than the data path.
def check_speed(slow, fast):
    slow_times = port_times(*slow)
    fast_times = port_times(*fast)
    common = sorted(set(slow_times) & set(fast_times))
    ratios = sorted((slow_times[name] / fast_times[name], name) for name in common if fast_times[name] > 0)
    faster = [f"{name} {slow_times[name]:.3f} against {fast_times[name]:.3f} ns" for name in common
              if slow_times[name] <= fast_times[name]]
    unmatched = sorted(set(slow_times) ^ set(fast_times))
    if not ratios:
        raise ViewError("no port timed in both models")
    check(not faster and not unmatched, "lib shift speed",
          f"slow over fast {ratios[0][0]:.2f} ({ratios[0][1]}) to {ratios[-1][0]:.2f} ({ratios[-1][1]}) on "
          f"{len(common)} ports, clock insertion, setup with insertion and clock-to-output"
          + (f"; {len(faster)} not slower at slow: {faster[:4]}" if faster else "")
          + (f"; {len(unmatched)} in one model only: {unmatched[:4]}" if unmatched else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back and holds them to the design.")
    parser.add_argument("--views", default="build/flow/views", help="folder of the views")
    parser.add_argument("--signoff", default="build/signoff/pde", help="sign-off report folder of the same layout")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--boundary", default="constraints/pde_boundary.sdc")
    parser.add_argument("--shift-slow", help="shift-mode model at the slow corner, read with --shift-fast")
    parser.add_argument("--shift-fast", help="shift-mode model at the fast corner, read with --shift-slow")
    arguments = parser.parse_args()

    paths = {kind: os.path.join(arguments.views, f"{TOP}{'_' if kind.endswith('.lib') else '.'}{kind}")
             for kind in VIEW_FILES}
    for kind, path in paths.items():
        present = os.path.isfile(path) and os.path.getsize(path) > 0
        check(present, f"file {os.path.basename(path)}",
              f"{os.path.getsize(path):,} bytes" if present else f"{path} is missing or empty")
    if failures:
        print(f"{len(failures)} failed")
        return 1

    ports = attempt("interface ports", interface_ports, arguments.interface)
    pdn = attempt("power grid", power_grid, arguments.pdn)
    attempt("gds", check_gds, paths["gds"])
    lef = attempt("lef read", read_lef, paths["lef"])
    if lef:
        check(True, "lef read", f"macro {TOP} {lef['size'][0]} x {lef['size'][1]} um, {len(lef['pins'])} pins")
    if lef and ports and pdn:
        attempt("lef", check_lef, lef, ports, pdn)
    constraints = attempt("sdc read", read_sdc, paths["sdc"])

    if lef:
        signals = signal_pins(lef)
        netlist = attempt("netlist ports", read_netlist, paths["v"])
        if netlist is not None:
            check_port_names("netlist ports", netlist, signals)
        spef = attempt("spef ports", read_spef, paths["spef"])
        if spef is not None:
            check_port_names("spef ports", spef, signals)
        if constraints:
            check_sdc(constraints, signals)
    else:
        check(False, "ports", "netlist, SPEF and constraints not compared, the LEF was not read")

    attempt("signoff layout", check_signoff_layout, arguments.signoff, paths["gds"])
    cache = {}
    for corner in CORNERS:
        library = attempt(f"lib {corner} read", read_liberty, paths[f"{corner}.lib"])
        if library is None or lef is None or constraints is None:
            check(False, f"lib {corner}", "model, LEF or constraints not read")
            continue
        pins = attempt(f"lib {corner} ports", check_liberty_ports, corner, library, lef, constraints["held"])
        libraries = os.environ.get(f"{corner.upper()}_LIBS", "").split()
        if not libraries:
            check(False, f"lib {corner} budgets", f"{corner.upper()}_LIBS names no kit library for the port drivers")
            continue
        if pins:
            attempt(f"lib {corner} budgets", check_budgets, corner, library, pins, constraints, arguments.signoff,
                    arguments.boundary, libraries, cache)

    # Shift-mode models, where given: every port timed, since the shift
    # constraints hold no port by case analysis
    shift = {corner: path for corner, path in (("slow", arguments.shift_slow), ("fast", arguments.shift_fast)) if path}
    if shift and len(shift) != 2:
        check(False, "lib shift", "both --shift-slow and --shift-fast are needed")
    elif shift:
        models = {}
        for corner, path in shift.items():
            present = os.path.isfile(path) and os.path.getsize(path) > 0
            check(present, f"file {os.path.basename(path)}",
                  f"{os.path.getsize(path):,} bytes" if present else f"{path} is missing or empty")
            library = attempt(f"lib shift {corner} read", read_liberty, path) if present else None
            if library is None or lef is None:
                check(False, f"lib shift {corner}", "model or LEF not read")
                continue
            pins = attempt(f"lib shift {corner} ports", check_liberty_ports, f"shift {corner}", library, lef, set())
            if pins:
                check_scan_arcs(f"shift {corner}", pins, signal_pins(lef))
                models[corner] = (library, pins)
        if len(models) == 2:
            attempt("lib shift speed", check_speed, models["slow"], models["fast"])
        else:
            check(False, "lib shift speed", "slow and fast models not both read")

    print(f"{len(failures)} failed" if failures else "VIEWS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
