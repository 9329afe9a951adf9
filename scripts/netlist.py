# ============================================================================
# netlist.py  Liberty cells and flattened structural netlists
# ============================================================================

import os
import re
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
DEFAULT_LIBERTY = [
    os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


def parse_liberty_body(tokens, position, group):
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return position + 1
        if token == ";":
            position += 1
            continue
        name = token
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            group.attributes[name] = value.strip('"')
            position += 2
            continue
        if tokens[position] != "(":
            raise CheckError(f"Liberty: unexpected '{tokens[position]}' after '{name}'")
        args = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            child = Group(name, args)
            position = parse_liberty_body(tokens, position + 1, child)
            group.groups.append(child)
        else:
            group.attributes.setdefault(name, args)
    return position


def inactive_levels(expression):
    """Pins of a clear or preset expression and the level at which each rests."""
    levels = {}
    for match in re.finditer(r"(!?)\s*([A-Za-z_]\w*)\s*(')?", expression):
        low = bool(match.group(1)) != bool(match.group(3))
        levels[match.group(2)] = 1 if low else 0
    return levels


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.sequential = None
        self.asynchronous = {}
        self.state = ()
        self.scan = {}
        self.gate_test = None

    def inverted(self, pin):
        """Whether an output pin of a flop gives the inverse of its state."""
        function = re.sub(r"[\s()]", "", self.function.get(pin, ""))
        if len(self.state) == 2 and function == self.state[1]:
            return True
        return function in ("!" + self.state[0], self.state[0] + "'") if self.state else False

    @property
    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    def constant(self):
        """Output level of a tie cell, else None."""
        if self.inputs or len(self.outputs) != 1:
            return None
        function = self.function.get(self.outputs[0], "").replace(" ", "")
        return {"1": 1, "0": 0, "1'b1": 1, "1'b0": 0}.get(function)

    def passes(self):
        """Input and inversion of a buffer or an inverter, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.sequential:
            return None
        pin = self.inputs[0]
        function = re.sub(r"[\s()]", "", self.function.get(self.outputs[0], ""))
        if function == pin:
            return pin, False
        if function in ("!" + pin, pin + "'"):
            return pin, True
        return None


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error.strerror}")
    tokens = list(liberty_tokens(text))
    if len(tokens) < 4 or tokens[0] != "library":
        raise CheckError(f"{path} is not a Liberty library")
    library = Group("library", [])
    parse_liberty_body(tokens, tokens.index("{") + 1, library)
    cells = {}
    for group in library.children("cell"):
        cell = Cell(group.args[0])
        for pin in group.children("pin"):
            for name in pin.args:
                cell.direction[name] = pin.attributes.get("direction", "")
                cell.function[name] = pin.attributes.get("function", "")
        for bus in group.children("bus") + group.children("bundle"):
            for name in bus.args:
                cell.direction[name] = bus.attributes.get("direction", "")
        for pin in group.children("pin"):
            if pin.attributes.get("clock_gate_test_pin") == "true":
                cell.gate_test = pin.args[0]
        for test in group.children("test_cell"):
            for pin in test.children("pin"):
                kind = pin.attributes.get("signal_type", "")
                if kind.startswith("test_scan_"):
                    cell.scan.setdefault(kind[len("test_scan_"):], pin.args[0])
        for kind in ("ff", "ff_bank", "latch", "latch_bank"):
            for storage in group.children(kind):
                cell.sequential = "latch" if kind.startswith("latch") else "flop"
                cell.state = tuple(storage.args)
                for attribute in ("clear", "preset"):
                    if attribute in storage.attributes:
                        cell.asynchronous.update(inactive_levels(storage.attributes[attribute]))
        cells[cell.name] = cell
    if not cells:
        raise CheckError(f"{path} holds no cells")
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)


def netlist_tokens(text):
    tokens = []
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"netlist: cannot read '{text[position:position + 40]}'")
        position = match.end()
        if match.lastgroup == "space":
            continue
        token = match.group(0)
        if match.lastgroup == "name" and token.startswith("\\"):
            token = token[1:]
        tokens.append(token)
    if position != len(text):
        raise CheckError(f"netlist: cannot read '{text[position:position + 40]}'")
    return tokens


def constant_bits(token):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        return [("const", bit) for bit in format(int(token), "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        bits = format(int(digits), "b") if digits.isdigit() else "x"
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * step
            else:
                bits += format(int(digit, 16), f"0{step}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        """Bit names of a net, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class NetlistParser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError("netlist ends inside a statement")
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{token}' near token {self.position}")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            if re.fullmatch(r"\d+", self.peek()) and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if token in (")", ","):
            return []
        token = self.take()
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [("net", f"{token}[{index}]") for index in range(first, last + step, step)]
            self.take("]")
            return [("net", f"{token}[{first}]")]
        return [("net", bit) for bit in module.bits(token)]

    def declaration(self, module, kind):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bus = self.range() if self.peek() == "[" else None
        names = []
        while True:
            name = self.take()
            names.append(name)
            if bus:
                module.ranges[name] = bus
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek() == "=":
                self.take()
                module.assigns.append(([("net", bit) for bit in module.bits(name)], self.expression(module)))
            if self.take() == ";":
                return names
            if self.peek() in ("input", "output", "inout"):
                raise CheckError("netlist: ANSI port lists are not read")

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        if self.peek() == "[":
            raise CheckError(f"netlist: instance array {name} is not read")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise CheckError(f"netlist: instance {name} of {cell} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            raise CheckError(f"netlist: module {module.name} has parameters")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout", "wire", "reg", "logic", "["):
                    raise CheckError("netlist: ANSI port lists are not read")
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                names = self.declaration(module, token)
                if token.startswith("supply"):
                    level = token[-1]
                    for name in names:
                        bits = module.bits(name)
                        module.assigns.append(([("net", bit) for bit in bits], [("const", level)] * len(bits)))
            elif token == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif token in ("specify", "initial", "always", "generate", "function", "task"):
                raise CheckError(f"netlist: '{token}' in module {module.name} is not structural")
            elif re.fullmatch(r"[A-Za-z_\\][^\s]*", token):
                self.instance(module, token)
            else:
                raise CheckError(f"netlist: unexpected '{token}' in module {module.name}")

    def modules(self):
        modules = {}
        while self.peek() is not None:
            token = self.peek()
            if token in ("module", "macromodule"):
                module = self.module()
                modules[module.name] = module
            else:
                raise CheckError(f"netlist: unexpected '{token}' outside a module")
        return modules


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error.strerror}")
    modules = NetlistParser(netlist_tokens(text)).modules()
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


# ----------------------------------------------------------------------------
# Flattened connectivity
# ----------------------------------------------------------------------------
class Nets:
    """Union of net bits across assigns and module borders."""

    def __init__(self):
        self.parent = {}

    def find(self, node):
        parent = self.parent
        root = node
        while parent.get(root, root) != root:
            root = parent[root]
        while node != root:
            parent[node], node = root, parent.get(node, node)
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            # Constants stay at the root, so that a set names its level
            if second.startswith("'"):
                first, second = second, first
            self.parent[second] = first


def node(path, bit):
    kind, name = bit
    return "'" + name if kind == "const" else path + name


def flatten(modules, top):
    nets = Nets()
    leaves = []
    stack = [(modules[top], "", None)]
    while stack:
        module, path, binding = stack.pop()
        if binding is not None:
            for first, second in binding:
                nets.join(first, second)
        for left, right in module.assigns:
            if len(right) > len(left):
                right = right[len(right) - len(left):]
            right = [("const", "0")] * (len(left) - len(right)) + right
            for bit_left, bit_right in zip(left, right):
                nets.join(node(path, bit_left), node(path, bit_right))
        for cell, name, pins in module.instances:
            inner = path + name + "."
            child = modules.get(cell)
            if child is None:
                leaves.append((inner[:-1], cell, {pin: [node(path, bit) for bit in bits] for pin, bits in pins.items()}))
                continue
            pairs = []
            for pin, bits in pins.items():
                if pin not in child.ports:
                    raise CheckError(f"instance {inner[:-1]} of {cell} has no port {pin}")
                port_bits = child.bits(pin)
                if len(bits) > len(port_bits):
                    bits = bits[-len(port_bits):]
                for port_bit, bit in zip(port_bits[len(port_bits) - len(bits):], bits):
                    pairs.append((inner + port_bit, node(path, bit)))
            stack.append((child, inner, pairs))
    return nets, leaves


def top_module(modules, requested):
    if requested:
        if requested not in modules:
            raise CheckError(f"no module {requested} in the netlist")
        return requested
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"netlist has {len(tops)} top modules ({' '.join(tops)}); name one with --top")
    return tops[0]


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
class Design:
    """Flattened netlist with the drivers and loads of every net."""

    def __init__(self, netlist, libraries, top=None):
        self.cells = {}
        for path in libraries:
            self.cells.update(read_liberty(path))
        modules = read_netlist(netlist)
        self.top = modules[top_module(modules, top)]
        self.nets, self.leaves = flatten(modules, self.top.name)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.unknown_pins = defaultdict(list)
        self.ports = {}
        for leaf in self.leaves:
            path, cell_name, pins = leaf
            cell = self.cells.get(cell_name)
            for pin, nodes in pins.items():
                for item in nodes:
                    root = self.nets.find(item)
                    if cell is None or pin not in cell.direction:
                        self.unknown_pins[root].append((path, cell_name, pin))
                    elif cell.direction[pin] in ("output", "inout"):
                        self.drivers[root].append((leaf, pin))
                    else:
                        self.loads[root].append((leaf, pin))
        for name, direction in self.top.direction.items():
            for bit in self.top.bits(name):
                root = self.nets.find(bit)
                self.ports.setdefault(root, []).append((bit, direction))
                if direction in ("input", "inout"):
                    self.drivers[root].append((None, bit))

    def root(self, path, bit):
        return self.nets.find(path + bit)

    def pin_root(self, leaf, pin):
        nodes = leaf[2].get(pin, [])
        return self.nets.find(nodes[0]) if len(nodes) == 1 else None

    def level(self, item, seen=None):
        """Constant level (0 or 1) of a net, or the reason that it has none."""
        root = self.nets.find(item)
        if root.startswith("'"):
            return int(root[1]) if root[1] in "01" else f"tied to {root[1]}"
        drivers = self.drivers.get(root, [])
        if not drivers:
            if self.unknown_pins.get(root):
                path, cell, pin = self.unknown_pins[root][0]
                return f"on {cell} {path}/{pin}, whose direction the Liberty does not give"
            return "unconnected"
        if len(drivers) > 1:
            return f"driven {len(drivers)} times"
        leaf, pin = drivers[0]
        if leaf is None:
            return f"driven by port {pin}"
        path, cell_name, pins = leaf
        cell = self.cells[cell_name]
        if cell.constant() is not None:
            return cell.constant()
        through = cell.passes()
        if through and len(pins.get(through[0], [])) == 1:
            seen = seen or set()
            if root in seen:
                return "in a loop of buffers"
            seen.add(root)
            value = self.level(pins[through[0]][0], seen)
            if isinstance(value, int) and through[1]:
                return 1 - value
            return value
        return f"driven by {cell_name} {path}/{pin}"

    def source(self, root, seen=None):
        """Top input port that reaches a net through buffers and inverters, with the parity."""
        seen = seen or set()
        if root in seen:
            return None, False
        seen.add(root)
        drivers = self.drivers.get(root, [])
        if len(drivers) != 1:
            return None, False
        leaf, pin = drivers[0]
        if leaf is None:
            return pin, False
        through = self.cells[leaf[1]].passes()
        if not through or len(leaf[2].get(through[0], [])) != 1:
            return None, False
        port, inverted = self.source(self.nets.find(leaf[2][through[0]][0]), seen)
        return port, inverted != through[1]
