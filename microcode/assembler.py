# ============================================================================
# assembler.py  Engine microword assembler and ROM writer
# ============================================================================

from collections import namedtuple

# ----------------------------------------------------------------------------
# Field map, the same as pde_microword_pkg
# ----------------------------------------------------------------------------

MICROWORD_WIDTH = 159
ADDRESS_WIDTH = 10
ROM_DEPTH = 1 << ADDRESS_WIDTH
REGISTERS = 32
LATENCY = 5

UNIT_WIDTH = 32
UNIT_SHIFT = 0
UNIT_D = 6
UNIT_C = 11
UNIT_B = 16
UNIT_A = 21
UNIT_DST = 26
UNIT_EN = 31

LOAD_DST = 96
LOAD_LANE = 101
LOAD_EN = 103

CONST_IMM = 104
CONST_SEL = 128
CONST_DST = 130
CONST_EN = 135

EMIT_SRC = 136
EMIT_SLOT = 141
EMIT_EN = 143

CONTROL_COUNT = 144
CONTROL_OP = 156

OP_NEXT = 0
OP_LOOP = 1
OP_ENDLOOP = 2
OP_WAIT = 3
OP_END = 4

SEL_IMMEDIATE = 0
SEL_INNER_INDEX = 1
SEL_PARAMETER = 2
SEL_OUTER_INDEX = 3

PARAM_SEQUENCE = 0
PARAM_PRESENT = 1
PARAM_SCALE = 2
PARAM_OFFSET = 3

OPERANDS = ("a", "b", "c", "d")


class AssemblyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Source items
# ----------------------------------------------------------------------------

# dst = sat32(c + round(a * sx24(b + d), k)); operand names ending in "~" are
# read as phases, whose wrap to 24 bits is intended.
Op = namedtuple("Op", "dst a b c d k")


def op(dst, a, b, d="zero", c="zero", k=0):
    return Op(dst, a, b, c, d, k)


Load = namedtuple("Load", "lane dst")
Const = namedtuple("Const", "dst sel imm")
Emit = namedtuple("Emit", "slot src")


def load(lane, dst):
    return Load(lane, dst)


def const(dst, value):
    return Const(dst, SEL_IMMEDIATE, value)


def index(dst):
    return Const(dst, SEL_INNER_INDEX, 0)


def param(dst, number):
    return Const(dst, SEL_PARAMETER, number)


def emit(slot, src):
    return Emit(slot, src)


class Word:
    """One microword before register numbers are known."""

    def __init__(self, ops=(), load=None, const=None, emit=None, control=OP_NEXT, count=0, note=""):
        self.ops = list(ops)
        self.load = load
        self.const = const
        self.emit = emit
        self.control = control
        self.count = count
        self.note = note

    def writes(self):
        names = [item.dst for item in self.ops]
        if self.load is not None:
            names.append(self.load.dst)
        if self.const is not None:
            names.append(self.const.dst)
        return names

    def reads(self):
        names = []
        for item in self.ops:
            names += [item.a, item.b, item.c, item.d]
        if self.emit is not None:
            names.append(self.emit.src)
        return [name.rstrip("~") for name in names]


# ----------------------------------------------------------------------------
# Program builder
# ----------------------------------------------------------------------------

class Program:
    """Collects microwords and binds register names to numbers.

    A name is bound with bind() until it is released with free(). The same
    number may be bound to another name afterwards.
    """

    def __init__(self, lanes):
        self.lanes = lanes
        self.words = []
        self.names = {"zero": 0}
        self.free_numbers = list(range(1, REGISTERS))
        self.peak = 0
        self.marks = []

    # registers
    def bind(self, *names):
        for name in names:
            if name in self.names:
                raise AssemblyError("register %s is already bound" % name)
            if not self.free_numbers:
                raise AssemblyError("no register left for %s" % name)
            self.names[name] = self.free_numbers.pop(0)
        self.peak = max(self.peak, REGISTERS - 1 - len(self.free_numbers))

    def free(self, *names):
        for name in names:
            number = self.names.pop(name)
            self.free_numbers.append(number)
            self.free_numbers.sort()

    def rename(self, old, new):
        self.names[new] = self.names.pop(old)

    def number(self, name):
        try:
            return self.names[name.rstrip("~")]
        except KeyError:
            raise AssemblyError("register %s is not bound" % name) from None

    # words
    def word(self, *ops, **fields):
        item = Word(ops, **fields)
        self._resolve(item)
        self.words.append(item)
        return item

    def _resolve(self, item):
        item.numbers = []
        for entry in item.ops:
            item.numbers.append(tuple(self.number(getattr(entry, field)) for field in ("dst", "a", "b", "c", "d")))
        item.load_number = None if item.load is None else self.number(item.load.dst)
        item.const_number = None if item.const is None else self.number(item.const.dst)
        item.emit_number = None if item.emit is None else self.number(item.emit.src)
        targets = [numbers[0] for numbers in item.numbers]
        if item.load is not None:
            targets.append(item.load_number)
        if item.const is not None:
            targets.append(item.const_number)
        targets = [target for target in targets if target != 0]
        if len(set(targets)) != len(targets):
            raise AssemblyError("two writes to one register in one microword: %s" % item.writes())
        if len(item.ops) > 3:
            raise AssemblyError("more than three unit operations in one microword")

    def straight(self, entries, note=""):
        """Pack a run of operations and fields into microwords in program order.

        An entry joins the open microword only if it reads nothing that the
        microword writes and writes nothing that it writes, so the packing
        keeps the meaning of the sequence.
        """
        open_word = None
        for entry in entries:
            if isinstance(entry, Op):
                reads = {name.rstrip("~") for name in (entry.a, entry.b, entry.c, entry.d)}
                writes = {entry.dst}
                slot_free = open_word is not None and len(open_word.ops) < 3
            else:
                field = type(entry).__name__.lower()
                reads = {entry.src} if isinstance(entry, Emit) else set()
                writes = set() if isinstance(entry, Emit) else {entry.dst}
                slot_free = open_word is not None and getattr(open_word, field) is None
            reads.discard("zero")
            if slot_free:
                written = set(open_word.writes())
                slot_free = not (reads & written) and not (writes & written)
            if not slot_free:
                if open_word is not None:
                    self._resolve(open_word)
                open_word = Word(note=note)
                self.words.append(open_word)
            if isinstance(entry, Op):
                open_word.ops.append(entry)
            else:
                setattr(open_word, type(entry).__name__.lower(), entry)
        if open_word is not None:
            self._resolve(open_word)

    def loop(self, count, body, note=""):
        """Run body (a list of Word) count times; the first and last words carry the control."""
        if count < 1 or count > 4095:
            raise AssemblyError("loop count %d out of range" % count)
        opener = Word(control=OP_LOOP, count=count, note=note)
        self._resolve(opener)
        self.words.append(opener)
        for item in body:
            self._resolve(item)
        body[-1].control = OP_ENDLOOP
        self.words += body

    def pipelined_loop(self, count, period, stages, note=""):
        """Modulo-scheduled loop.

        stages is a list of (cycle, field) pairs, where a field is an Op or a
        load, const or emit, placed at cycle mod period of the body. The body
        runs count times, then one pass for each later stage drains the work
        that is still in flight, without loads and without first-stage
        operations. Operations of later stages run on initial register values
        in the first passes, so the caller sets those values to be harmless.
        """
        depth = max(cycle for cycle, _ in stages) // period + 1

        def build(first_stage):
            words = [Word(note=note) for _ in range(period)]
            for cycle, entry in stages:
                stage = cycle // period
                if stage < first_stage:
                    continue
                target = words[cycle % period]
                if isinstance(entry, Op):
                    target.ops.append(entry)
                else:
                    name = type(entry).__name__.lower()
                    if getattr(target, name) is not None:
                        raise AssemblyError("two %s fields at body position %d" % (name, cycle % period))
                    setattr(target, name, entry)
            return words

        body = build(0)
        self.loop(count, body, note)
        for stage in range(1, depth):
            drain = build(stage)
            for item in drain:
                if item.load is not None:
                    item.load = None
                self._resolve(item)
            while drain and not drain[-1].ops and drain[-1].emit is None:
                drain.pop()
            self.words += drain

    def mark(self, label, *names):
        """Record where the named registers are at the next microword, for tests."""
        self.marks.append((label, len(self.words), {name: self.number(name) for name in names}))

    def end(self):
        item = Word(control=OP_END, note="end")
        self._resolve(item)
        self.words.append(item)


# ----------------------------------------------------------------------------
# Encoding
# ----------------------------------------------------------------------------

def _field(value, width, name):
    if value < 0 or value >= (1 << width):
        raise AssemblyError("%s value %d does not fit %d bits" % (name, value, width))
    return value


def encode(item, lanes):
    value = 0
    for unit, (entry, numbers) in enumerate(zip(item.ops, item.numbers)):
        base = UNIT_WIDTH * unit
        dst, a, b, c, d = numbers
        value |= 1 << (base + UNIT_EN)
        value |= _field(dst, 5, "dst") << (base + UNIT_DST)
        value |= _field(a, 5, "a") << (base + UNIT_A)
        value |= _field(b, 5, "b") << (base + UNIT_B)
        value |= _field(c, 5, "c") << (base + UNIT_C)
        value |= _field(d, 5, "d") << (base + UNIT_D)
        value |= _field(entry.k, 6, "k") << (base + UNIT_SHIFT)
        if entry.k > 47:
            raise AssemblyError("shift %d above 47" % entry.k)
    if item.load is not None:
        if item.load.lane >= lanes:
            raise AssemblyError("load from lane %d with %d lanes" % (item.load.lane, lanes))
        value |= 1 << LOAD_EN
        value |= _field(item.load.lane, 2, "lane") << LOAD_LANE
        value |= _field(item.load_number, 5, "load dst") << LOAD_DST
    if item.const is not None:
        immediate = item.const.imm
        if immediate < -(1 << 23) or immediate >= (1 << 23):
            raise AssemblyError("immediate %d does not fit 24 bits" % immediate)
        value |= 1 << CONST_EN
        value |= _field(item.const_number, 5, "const dst") << CONST_DST
        value |= _field(item.const.sel, 2, "sel") << CONST_SEL
        value |= (immediate & 0xFFFFFF) << CONST_IMM
    if item.emit is not None:
        value |= 1 << EMIT_EN
        value |= _field(item.emit.slot, 2, "slot") << EMIT_SLOT
        value |= _field(item.emit_number, 5, "emit src") << EMIT_SRC
    value |= _field(item.control, 3, "op") << CONTROL_OP
    value |= _field(item.count, 12, "count") << CONTROL_COUNT
    return value


Image = namedtuple("Image", "lanes words phase_operands notes names peak marks")


def assemble(program):
    """Return the ROM image: words, the phase operands (address, unit, operand) and notes."""
    if len(program.words) > ROM_DEPTH:
        raise AssemblyError("program of %d words exceeds the ROM" % len(program.words))
    words = []
    phase_operands = set()
    notes = []
    for address, item in enumerate(program.words):
        words.append(encode(item, program.lanes))
        notes.append(item.note)
        for unit, entry in enumerate(item.ops):
            for operand in OPERANDS:
                if getattr(entry, operand).endswith("~"):
                    phase_operands.add((address, unit, operand))
    return Image(program.lanes, words, frozenset(phase_operands), notes, dict(program.names), program.peak,
                 list(program.marks))


# ----------------------------------------------------------------------------
# ROM module
# ----------------------------------------------------------------------------

def rom_module(images, command, source):
    """SystemVerilog text of pde_microcode_rom with one image for each LANES value."""
    lines = [
        "// ============================================================================",
        "// pde_microcode_rom.sv  Engine microcode ROM, generated",
        "// ============================================================================",
        "",
        "// Generated by %s from %s. Do not edit." % (command, source),
        "",
        "module pde_microcode_rom #(",
        "    parameter int LANES = 4",
        ") (",
        "    input  logic [%d:0] address," % (ADDRESS_WIDTH - 1),
        "    output logic [%d:0] microword" % (MICROWORD_WIDTH - 1),
        ");",
        "",
    ]
    digits = (MICROWORD_WIDTH + 3) // 4
    for lanes in sorted(images):
        lines.append("    // LANES = %d: %d words" % (lanes, len(images[lanes].words)))
    lines.append("")
    lines.append("    always_comb begin")
    lines.append("        microword = '0;")
    for position, lanes in enumerate(sorted(images)):
        image = images[lanes]
        condition = "if (LANES == %d) begin" % lanes
        if position:
            condition = "end else " + condition
        lines.append("        " + condition)
        lines.append("            case (address)")
        for address, value in enumerate(image.words):
            lines.append("                %d'd%-4d: microword = %d'h%0*x;" % (
                ADDRESS_WIDTH, address, MICROWORD_WIDTH, digits, value))
        lines.append("                default: microword = '0;")
        lines.append("            endcase")
    lines.append("        end")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
