# ============================================================================
# engine.py  Engine model: microcode interpreter and cycle model
# ============================================================================

import os
import sys
from collections import namedtuple

_MICROCODE = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "microcode")
if _MICROCODE not in sys.path:
    sys.path.insert(0, _MICROCODE)

import assembler as asm
import program as microprogram

PATHS = 4
STREAM_WORDS = 221
FETCH_DELAY = 2                     # first issue two cycles after engine_start
RESULT_DELAY = 2                    # slot 3 emitted at e is on result_data at e + 2


class OperandRangeError(Exception):
    """An operand, a non-phase sum or a result left its range."""


# ----------------------------------------------------------------------------
# ROM image
# ----------------------------------------------------------------------------

_images = {}


def rom_image(lanes):
    if lanes not in _images:
        _images[lanes] = asm.assemble(microprogram.build(lanes))
    return _images[lanes]


Unit = namedtuple("Unit", "dst a b c d k")
Fields = namedtuple("Fields", "units load const emit op count")


def decode(value):
    def bits(lsb, width):
        return (value >> lsb) & ((1 << width) - 1)

    units = []
    for unit in range(3):
        base = asm.UNIT_WIDTH * unit
        if bits(base + asm.UNIT_EN, 1):
            units.append((unit, Unit(bits(base + asm.UNIT_DST, 5), bits(base + asm.UNIT_A, 5),
                                     bits(base + asm.UNIT_B, 5), bits(base + asm.UNIT_C, 5),
                                     bits(base + asm.UNIT_D, 5), bits(base + asm.UNIT_SHIFT, 6))))
    load = (bits(asm.LOAD_LANE, 2), bits(asm.LOAD_DST, 5)) if bits(asm.LOAD_EN, 1) else None
    const = ((bits(asm.CONST_DST, 5), bits(asm.CONST_SEL, 2), bits(asm.CONST_IMM, 24))
             if bits(asm.CONST_EN, 1) else None)
    emit = (bits(asm.EMIT_SLOT, 2), bits(asm.EMIT_SRC, 5)) if bits(asm.EMIT_EN, 1) else None
    return Fields(units, load, const, emit, bits(asm.CONTROL_OP, 3), bits(asm.CONTROL_COUNT, 12))


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def sx24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def sx32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def fits24(value):
    return -(1 << 23) <= value < (1 << 23)


def operation(a, b, c, d, k):
    """Exact A x (B + D) + C of the unit, on 24-bit operands; returns (result, saturated)."""
    total = sx24(b + d)
    product = a * total
    if k:
        product = (product + (1 << (k - 1))) >> k
    value = product + c
    if value > (1 << 31) - 1:
        return (1 << 31) - 1, True
    if value < -(1 << 31):
        return -(1 << 31), True
    return value, False


# ----------------------------------------------------------------------------
# Lane timing
# ----------------------------------------------------------------------------

class LaneTiming:
    """Edges at which lane stream words are first offered to the load port.

    The figures are those of the lane chapter, counted from proc_start: the
    weights from 153, one every second cycle, the search words from 2,410,
    and phase k at 2,141 + 8 k with four lanes (4 k with fewer), its weight
    in the next cycle. A word is never offered before the word ahead of it
    was taken, nor before the lane FIFO has room, which is when the word
    depth places ahead was taken plus the refill delay. With fewer than four
    lanes a lane starts its next path two cycles after the last word of the
    path before was taken.
    """

    WEIGHT_FIRST = 153
    WEIGHT_INTERVAL = 2
    SEARCH_FIRST = 2410
    PHASE_FIRST = 2141

    def __init__(self, lanes, start=3, depth=8, refill=4):
        self.lanes = lanes
        self.start = start
        self.depth = depth
        self.refill = refill
        self.phase_interval = 8 if lanes == 4 else 4
        offsets = [self.WEIGHT_FIRST + self.WEIGHT_INTERVAL * k for k in range(72)]
        offsets += [self.SEARCH_FIRST + i for i in range(5)]
        for k in range(72):
            offsets += [self.PHASE_FIRST + self.phase_interval * k, self.PHASE_FIRST + self.phase_interval * k + 1]
        self.offsets = offsets

    def available(self, lane, word, taken):
        position, index = divmod(word, STREAM_WORDS)
        if position == 0:
            origin = self.start
        else:
            origin = taken[lane][position * STREAM_WORDS - 1] + 2
        time = origin + self.offsets[index]
        if word >= self.depth:
            time = max(time, taken[lane][word - self.depth] + self.refill)
        if word:
            time = max(time, taken[lane][word - 1] + 1)
        return time


# ----------------------------------------------------------------------------
# Interpreter and cycle model
# ----------------------------------------------------------------------------

Run = namedtuple("Run", "slots emit_cycles end_cycle issued stalls taken offered registers trace")


def execute(lane_streams, params, lanes=4, timing=None, engine_start=0, check=True, trace=False):
    """Run the ROM for one procedure.

    lane_streams[l] is the word list of lane l, params is (sequence,
    path_present, distance_scale, distance_offset). Loads stall until the
    word is available by timing (None: always available). Program order
    gives the values, because the scoreboard holds a microword until every
    older result it touches is written; the cycle of each issue is tracked
    beside it.
    """
    image = rom_image(lanes)
    words = [decode(value) for value in image.words]
    parameters = [params[0] & 0xFFFFFF, params[1] & 0xFFFFFF, params[2] & 0xFFFFFF, sx24(params[3])]
    registers = [0] * asm.REGISTERS
    ready = [0] * asm.REGISTERS
    position = [0] * lanes
    taken = [[] for _ in range(lanes)]
    offered = [[] for _ in range(lanes)]
    loops = []
    slots = [None] * 4
    emit_cycles = [None] * 4
    records = []
    pc = 0
    earliest = engine_start + FETCH_DELAY
    issued = 0
    stalls = 0

    while True:
        if pc >= len(words):
            raise RuntimeError("program ran past its end at %d" % pc)
        word = words[pc]
        inner = loops[-1][2] if loops else 0
        outer = loops[0][2] if len(loops) == 2 else 0

        # issue cycle
        touched = []
        for unit, fields in word.units:
            touched += [fields.dst, fields.a, fields.b, fields.c, fields.d]
        if word.load is not None:
            touched.append(word.load[1])
        if word.const is not None:
            touched.append(word.const[0])
        if word.emit is not None:
            touched.append(word.emit[1])
        cycle = earliest
        for number in touched:
            if number:
                cycle = max(cycle, ready[number])
        if word.load is not None:
            lane = word.load[0]
            if timing is not None:
                offer = timing.available(lane, position[lane], taken)
                offered[lane].append(offer)
                cycle = max(cycle, offer)
        stalls += cycle - earliest
        issued += 1

        # units read at issue
        results = []
        for unit, fields in word.units:
            operands = {}
            for name in asm.OPERANDS:
                number = getattr(fields, name)
                value = registers[number]
                phase = (pc, unit, name) in image.phase_operands
                if check and not phase and not fits24(value):
                    raise OperandRangeError("address %d (%s) unit %d operand %s: r%d = %d does not fit 24 bits"
                                            % (pc, image.notes[pc], unit, name, number, value))
                operands[name] = sx24(value)
            phase_sum = (pc, unit, "b") in image.phase_operands or (pc, unit, "d") in image.phase_operands
            if check and not phase_sum and not fits24(operands["b"] + operands["d"]):
                raise OperandRangeError("address %d (%s) unit %d: b + d = %d wraps"
                                        % (pc, image.notes[pc], unit, operands["b"] + operands["d"]))
            value, saturated = operation(operands["a"], operands["b"], operands["c"], operands["d"], fields.k)
            if check and saturated:
                raise OperandRangeError("address %d (%s) unit %d: result saturates" % (pc, image.notes[pc], unit))
            results.append((fields.dst, value))
        if word.emit is not None:
            slot, source = word.emit
            slots[slot] = registers[source] & 0xFFFF
            emit_cycles[slot] = cycle

        # writes
        for dst, value in results:
            if dst:
                registers[dst] = value
                ready[dst] = cycle + asm.LATENCY
        if word.load is not None:
            lane, dst = word.load
            stream = lane_streams[lane]
            if position[lane] >= len(stream):
                raise RuntimeError("load past the end of lane %d" % lane)
            value = sx32(stream[position[lane]])
            taken[lane].append(cycle)
            position[lane] += 1
            if dst:
                registers[dst] = value
        if word.const is not None:
            dst, select, immediate = word.const
            if select == asm.SEL_IMMEDIATE:
                value = sx24(immediate)
            elif select == asm.SEL_INNER_INDEX:
                value = inner
            elif select == asm.SEL_PARAMETER:
                value = parameters[immediate & 3]
            else:
                value = outer
            if dst:
                registers[dst] = value
        if trace:
            records.append((cycle, pc, list(registers)))

        # control
        earliest = cycle + 1
        if word.op == asm.OP_LOOP:
            loops.append([pc + 1, word.count - 1, 0])
            pc += 1
        elif word.op == asm.OP_ENDLOOP:
            if loops[-1][1]:
                loops[-1][1] -= 1
                loops[-1][2] += 1
                pc = loops[-1][0]
            else:
                loops.pop()
                pc += 1
        elif word.op == asm.OP_WAIT:
            earliest = cycle + 1 + word.count
            pc += 1
        elif word.op == asm.OP_END:
            break
        else:
            pc += 1

    for lane in range(lanes):
        if position[lane] != len(lane_streams[lane]):
            raise RuntimeError("lane %d: %d of %d words taken" % (lane, position[lane], len(lane_streams[lane])))
    return Run(slots, emit_cycles, cycle, issued, stalls, taken, offered, registers, records)


def lane_streams(streams, lanes):
    """Concatenate the path streams of each lane in its path order."""
    return [[word for path in range(lane, PATHS, lanes) for word in streams[path]] for lane in range(lanes)]


def run_engine(streams, params, lanes=4):
    """Slots 0 to 3 of the result packet for the path streams of one procedure."""
    run = execute(lane_streams(streams, lanes), params, lanes)
    return list(run.slots)


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

Schedule = namedtuple("Schedule", "lanes engine_start rom_words last_search first_issue end emit_slot3 "
                                  "result after_search length lane_idle stalls")


def schedule(lanes=4, engine_start=1000, timing=None):
    """Cycle figures of the program, in edges after the end record."""
    timing = timing or LaneTiming(lanes)
    streams = [[0] * STREAM_WORDS for _ in range(PATHS)]
    run = execute(lane_streams(streams, lanes), (0, 0, 15000, 0), lanes, timing, engine_start)
    origins = [timing.start if position == 0 else run.taken[lane][position * STREAM_WORDS - 1] + 2
               for lane in range(lanes) for position in range(len(run.taken[lane]) // STREAM_WORDS)]
    last_search = max(origins) + timing.SEARCH_FIRST + 4
    lane_idle = max(run.taken[lane][-1] for lane in range(lanes))
    result = run.emit_cycles[3] + RESULT_DELAY
    return Schedule(lanes, engine_start, len(rom_image(lanes).words), last_search,
                    engine_start + FETCH_DELAY, run.end_cycle, run.emit_cycles[3], result,
                    run.emit_cycles[3] - last_search, run.end_cycle - engine_start, lane_idle, run.stalls)
