#!/usr/bin/env python3
# ============================================================================
# eco_diff.py  Functional difference of two synthesized netlists
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
from collections import Counter

from netlist import DEFAULT_LIBERTY, CheckError, Design

WORDS = 128
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise CheckError(f"cannot read cell function '{text}'")
    return compile(expression, text, "eval")


def random_word(key):
    """Random bits of a leaf, the same in both netlists."""
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.blake2b(f"{key}/{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


def register_net(register, pin):
    return "eco_" + re.sub(r"\W", "_", register) + "_" + pin


def base_name(instance):
    """Register name without the suffix that synthesis gives its kind."""
    return instance.split("$", 1)[0]


# ----------------------------------------------------------------------------
# Netlist with a signature on every net
# ----------------------------------------------------------------------------
class Signed:
    def __init__(self, path, libraries):
        self.design = Design(path, libraries)
        self.cells = self.design.cells
        self.values = {}
        self.functions = {}
        self.registers = {}
        for leaf in self.design.leaves:
            if self.is_leaf_cell(leaf[1]):
                self.registers[base_name(leaf[0])] = leaf

    def is_leaf_cell(self, master):
        """Flops, latches, clock gates and macros end a cone."""
        cell = self.cells.get(master)
        if cell is None:
            raise CheckError(f"cell {master} is not in the Liberty")
        if cell.sequential:
            return True
        return any(not cell.function.get(pin) for pin in cell.outputs)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[master].function[pin])
        return self.functions[key]

    def value(self, root):
        if root in self.values:
            return self.values[root]
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net.startswith("'"):
                self.values[net] = MASK if net == "'1" else 0
                stack.pop()
                continue
            drivers = self.design.drivers.get(net, [])
            if len(drivers) != 1:
                self.values[net] = random_word(f"undriven:{net}")
                stack.pop()
                continue
            leaf, pin = drivers[0]
            if leaf is None:
                self.values[net] = random_word(f"port:{pin}")
                stack.pop()
                continue
            instance, master, pins = leaf
            if self.is_leaf_cell(master):
                self.values[net] = random_word(f"leaf:{base_name(instance)}:{pin}")
                stack.pop()
                continue
            inputs = {}
            waiting = False
            for name in self.cells[master].inputs:
                if name not in pins:
                    continue
                source = self.design.nets.find(pins[name][0])
                if source not in self.values:
                    stack.append(source)
                    waiting = True
                else:
                    inputs[name] = self.values[source]
            if waiting:
                continue
            self.values[net] = eval(self.function(master, pin), {}, inputs) & MASK
            stack.pop()
        return self.values[root]

    def pin_net(self, leaf, pin):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match and match.group(1) in leaf[2]:
            nodes = leaf[2][match.group(1)]
            return self.design.nets.find(nodes[len(nodes) - 1 - int(match.group(2))])
        nodes = leaf[2].get(pin)
        return self.design.nets.find(nodes[0]) if nodes and len(nodes) == 1 else None


# ----------------------------------------------------------------------------
# Difference
# ----------------------------------------------------------------------------
def data_pins(signed, leaf):
    """Input pins of a cell, a bus pin bit by bit (PIN[3])."""
    cell = signed.cells[leaf[1]]
    names = []
    for pin in cell.inputs:
        nodes = leaf[2].get(pin, [])
        if len(nodes) == 1:
            names.append(pin)
        else:
            names.extend(f"{pin}[{len(nodes) - 1 - index}]" for index in range(len(nodes)))
    return names


def is_constant(value):
    return value in (0, MASK)


def reached_from(signed, leaves):
    """Nets that a combinational path joins to an output of the named leaf cells."""
    reached = set()
    stack = []
    for leaf in signed.design.leaves:
        if base_name(leaf[0]) in leaves:
            for pin in signed.cells[leaf[1]].outputs:
                if pin in leaf[2]:
                    stack.extend(signed.design.nets.find(node) for node in leaf[2][pin])
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for leaf, pin in signed.design.loads.get(net, []):
            if signed.is_leaf_cell(leaf[1]):
                continue
            for output in signed.cells[leaf[1]].outputs:
                if output in leaf[2]:
                    stack.extend(signed.design.nets.find(node) for node in leaf[2][output])
    return reached


def compare(old, new, layout_cells):
    """Registers that changed, and the cells and nets that bring the change in."""
    # A register reads new logic if a path joins it to a register that only
    # one netlist holds. Random values can miss a change behind a rare
    # condition, so such a register counts as changed whatever its signature.
    only_new = set(new.registers) - set(old.registers)
    only_old = set(old.registers) - set(new.registers)
    new_reach = reached_from(new, only_new)
    old_reach = reached_from(old, only_old)

    # Old nets by signature, driven from a cell that the layout still holds
    reuse = {}
    for net, drivers in old.design.drivers.items():
        if len(drivers) != 1 or drivers[0][0] is None:
            continue
        leaf, pin = drivers[0]
        if layout_cells is not None and leaf[0] not in layout_cells:
            continue
        value = old.value(net)
        if not is_constant(value):
            reuse.setdefault(value, (leaf[0], pin))

    added, changed, pins_changed = [], [], []
    for name, leaf in sorted(new.registers.items()):
        before = old.registers.get(name)
        if before is None:
            added.append(name)
            continue
        differing = []
        for pin in data_pins(new, leaf):
            net_new = new.pin_net(leaf, pin)
            net_old = old.pin_net(before, pin)
            if (net_new is None or net_old is None or net_new in new_reach or net_old in old_reach
                    or new.value(net_new) != old.value(net_old)):
                differing.append(pin)
        if differing:
            changed.append(name)
            pins_changed.extend((name, pin) for pin in differing)
    removed = sorted(set(old.registers) - set(new.registers))

    for port, entries in new.design.ports.items():
        for bit, direction in entries:
            if direction != "output":
                continue
            old_root = old.design.root("", bit)
            if new.value(port) != old.value(old_root):
                raise CheckError(f"output {bit} changes its driver; the ECO takes register outputs only")

    # Cones to bring in, from the changed pins back to reusable nets
    cells, references, order = {}, {}, []

    def reference(net):
        if net in references:
            return references[net]
        if net.startswith("'"):
            references[net] = {"const": 1 if net == "'1" else 0}
            return references[net]
        drivers = new.design.drivers.get(net, [])
        if len(drivers) != 1:
            raise CheckError(f"net {net} of the new netlist has {len(drivers)} drivers")
        leaf, pin = drivers[0]
        if leaf is None:
            references[net] = {"port": pin}
            return references[net]
        instance, master, pins = leaf
        cell = new.cells[master]
        if cell.constant() is not None:
            references[net] = {"const": cell.constant()}
            return references[net]
        if new.is_leaf_cell(master):
            register = base_name(instance)
            if register in old.registers:
                references[net] = {"tap": [old.registers[register][0], pin]}
            else:
                references[net] = {"net": register_net(register, pin), "driver": [instance, pin]}
            return references[net]
        value = new.value(net)
        if value in reuse and not is_constant(value) and net not in new_reach:
            references[net] = {"tap": list(reuse[value])}
            return references[net]
        name = f"eco_net_{len(references)}"
        references[net] = {"net": name, "driver": [instance, pin]}
        if instance in cells:
            cells[instance]["pins"][pin] = {"net": name}
            return references[net]
        cells[instance] = {"name": "eco_" + instance, "master": master, "pins": {pin: {"net": name}}}
        order.append(instance)
        for input_pin in cell.inputs:
            if input_pin in pins:
                cells[instance]["pins"][input_pin] = reference(new.design.nets.find(pins[input_pin][0]))
        return references[net]

    sys.setrecursionlimit(100000)
    reconnect = []
    for name, pin in pins_changed:
        leaf = new.registers[name]
        reconnect.append({"instance": old.registers[name][0], "pin": pin,
                          "ref": reference(new.pin_net(leaf, pin))})

    registers = []
    for name in added:
        instance, master, pins = new.registers[name]
        entry = {"name": instance, "master": master, "pins": {}}
        for pin in data_pins(new, new.registers[name]):
            entry["pins"][pin] = reference(new.pin_net(new.registers[name], pin))
        for pin in new.cells[master].outputs:
            if pin in pins:
                out_net = new.design.nets.find(pins[pin][0])
                if new.design.loads.get(out_net) or new.design.ports.get(out_net):
                    entry["pins"][pin] = {"net": register_net(name, pin)}
        registers.append(entry)

    return {
        "registers_added": registers,
        "registers_changed": changed,
        "registers_removed": [old.registers[name][0] for name in removed],
        "cells_added": [cells[instance] for instance in order],
        "reconnect": reconnect,
    }


def summary(plan, old, new):
    masters = Counter(cell["master"] for cell in plan["cells_added"])
    nets = {ref["net"] for cell in plan["cells_added"] for ref in cell["pins"].values() if "net" in ref}
    nets |= {ref["net"] for cell in plan["registers_added"] for ref in cell["pins"].values() if "net" in ref}
    taps = {tuple(ref["tap"]) for cell in plan["cells_added"] + plan["registers_added"]
            for ref in cell["pins"].values() if "tap" in ref}
    taps |= {tuple(item["ref"]["tap"]) for item in plan["reconnect"] if "tap" in item["ref"]}
    return {
        "cells_old": len(old.design.leaves),
        "cells_new": len(new.design.leaves),
        "registers_added": len(plan["registers_added"]),
        "registers_changed": len(plan["registers_changed"]),
        "registers_removed": len(plan["registers_removed"]),
        "gates_added": len(plan["cells_added"]),
        "nets_added": len(nets),
        "nets_tapped": len(taps),
        "pins_reconnected": len(plan["reconnect"]),
        "masters": dict(sorted(masters.items())),
    }


def tcl_reference(ref):
    for kind in ("net", "port", "const"):
        if kind in ref:
            return f"{kind} {ref[kind]}"
    return f"tap {{{ref['tap'][0]}}} {ref['tap'][1]}"


def tcl_cells(cells):
    lines = []
    for cell in cells:
        pins = " ".join(f"{pin} {{{tcl_reference(ref)}}}" for pin, ref in sorted(cell["pins"].items()))
        lines.append(f"    {{{{{cell['name']}}} {cell['master']} {{{pins}}}}}")
    return "\n".join(lines)


def write_tcl(plan, path):
    """The plan as Tcl lists, for the layout stage."""
    reconnect = "\n".join(f"    {{{{{item['instance']}}} {item['pin']} {{{tcl_reference(item['ref'])}}}}}"
                          for item in plan["reconnect"])
    removed = "\n".join(f"    {{{name}}}" for name in plan["registers_removed"])
    with open(path, "w") as file:
        file.write("# Generated by scripts/eco_diff.py; do not edit.\n")
        file.write(f"set eco_registers {{\n{tcl_cells(plan['registers_added'])}\n}}\n")
        file.write(f"set eco_cells {{\n{tcl_cells(plan['cells_added'])}\n}}\n")
        file.write(f"set eco_reconnect {{\n{reconnect}\n}}\n")
        file.write(f"set eco_removed {{\n{removed}\n}}\n")


def layout_instances(path):
    names = set()
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s", line)
                if match:
                    names.add(match.group(1).replace("\\", ""))
    if not names:
        raise CheckError(f"{path} has no components")
    return names


def main():
    parser = argparse.ArgumentParser(description="Registers, cells and nets that differ between two netlists")
    parser.add_argument("old", help="netlist the layout was built from")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("--def", dest="layout", help="layout DEF: only its cells are reused")
    parser.add_argument("--plan", help="write the ECO plan (JSON)")
    parser.add_argument("--tcl", help="write the ECO plan as Tcl lists")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the slow corner)")
    args = parser.parse_args()
    try:
        libraries = args.liberty or DEFAULT_LIBERTY
        old = Signed(args.old, libraries)
        new = Signed(args.new, libraries)
        layout_cells = layout_instances(args.layout) if args.layout else None
        plan = compare(old, new, layout_cells)
    except CheckError as error:
        print(f"ECO DIFF FAIL {error}")
        return 1
    figures = summary(plan, old, new)
    plan["summary"] = figures
    for key, value in figures.items():
        if key != "masters":
            print(f"eco diff: {key:20s} {value}")
    print("eco diff: masters " + " ".join(f"{master}={count}" for master, count in figures["masters"].items()))
    for name in plan["registers_changed"]:
        print(f"eco diff: changed  {name}")
    for entry in plan["registers_added"]:
        print(f"eco diff: added    {entry['name']}")
    for name in plan["registers_removed"]:
        print(f"eco diff: removed  {name}")
    if args.plan:
        with open(args.plan, "w") as file:
            json.dump(plan, file, indent=1)
    if args.tcl:
        write_tcl(plan, args.tcl)
    return 0


if __name__ == "__main__":
    sys.exit(main())
