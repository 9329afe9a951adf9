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
    """Edges at which lane stream words are first offered to the load port, with four lanes.

    The figures are those of the lane chapter, counted from proc_start: the
    weights from 153, one every second cycle, the search words from 2,410,
    and phase k at 2,141 + 8 k, its weight in the next cycle. A word is
    never offered before the word ahead of it was taken, nor before the lane
    FIFO has room, which is when the word depth places ahead was taken plus
    the refill delay.
    """

    WEIGHT_FIRST = 153
    WEIGHT_INTERVAL = 2
    SEARCH_FIRST = 2410
    PHASE_FIRST = 2141
    PHASE_INTERVAL = 8

    def __init__(self, lanes=4, start=3, depth=8, refill=4):
        assert lanes == 4, "fewer lanes overlap their paths (OverlapTiming)"
        self.lanes = lanes
        self.start = start
        self.depth = depth
        self.refill = refill
        offsets = [self.WEIGHT_FIRST + self.WEIGHT_INTERVAL * k for k in range(72)]
        offsets += [self.SEARCH_FIRST + i for i in range(5)]
        for k in range(72):
            offsets += [self.PHASE_FIRST + self.PHASE_INTERVAL * k, self.PHASE_FIRST + self.PHASE_INTERVAL * k + 1]
        self.offsets = offsets

    def available(self, lane, word, taken):
        time = self.start + self.offsets[word]
        if word >= self.depth:
            time = max(time, taken[lane][word - self.depth] + self.refill)
        if word:
            time = max(time, taken[lane][word - 1] + 1)
        return time


class OverlapTiming:
    """Stream offers of a lane that runs several paths, overlapped.

    Cycles count as in LaneTiming, with proc_start high in cycle start. The
    lane starts path j + 1 in the first cycle before a read decision that
    lies at least NEXT_PATH cycles after the search of path j started, and
    the roles of SRAM A and B alternate from path to path. A search starts
    at the end of its transform, but not before the last search word of the
    path before has gone into the FIFO. The stream runs through the paths of
    the lane in turn. Weights are read from the bank in the decision cycles
    (every second cycle) that the fill leaves free, search words are pushed
    once the search is ready, and phases are read from the bank through the
    CORDIC, one channel every fourth cycle at most, once the search words
    are in. The next path's weights wait until the last phase word is in.
    Every source holds while the FIFO lacks room for what it has in flight.
    Behind the FIFO sit the lane's output register and the two-word buffer
    of the engine's load port.
    """

    FILL_REQUESTS = 143             # fill read decisions in cycles start + 1 .. start + 143
    TRANSFORM_DONE = 2139           # search start after the path start
    SEARCH_READY = 269              # search words ready after the search start
    NEXT_PATH = 102                 # next path start after the search start
    WEIGHT_RETURN = 6               # bank word into the FIFO after its read decision
    PHASE_RETURN = 23               # bank return, then 17 cycles of CORDIC
    PHASE_SPACING = 4               # CORDIC input interval
    BUFFER = 2                      # engine-side stream buffer

    def __init__(self, lanes, start=3, depth=12):
        self.lanes = lanes
        self.start = start
        self.depth = depth
        self.per_lane = PATHS // lanes
        self.lane_state = [self._fresh() for _ in range(lanes)]

    @staticmethod
    def _fresh():
        return {"push": [], "pop": [], "offer": [], "path_start": [], "search_start": [], "search_pushed": [],
                "phase_end": [], "decision": None, "phase_decision": None}

    # fixed lane steps
    def _decide_at_or_after(self, state, cycle):
        """First read decision cycle at or after cycle that no fill request takes."""
        if (cycle - self.start) % 2 == 0:
            cycle += 1
        moved = True
        while moved:
            moved = False
            for begin in state["path_start"]:
                if begin + 1 <= cycle <= begin + self.FILL_REQUESTS:
                    cycle = begin + self.FILL_REQUESTS + 2
                    moved = True
        return cycle

    def _path_start(self, state, path):
        starts = state["path_start"]
        while len(starts) <= path:
            number = len(starts)
            cycle = self.start
            if number:
                cycle = self._search_start(state, number - 1) + self.NEXT_PATH
            if (cycle - self.start) % 2:
                cycle += 1
            starts.append(cycle)
        return starts[path]

    def _search_start(self, state, path):
        starts = state["search_start"]
        while len(starts) <= path:
            number = len(starts)
            cycle = self._path_start(state, number) + self.TRANSFORM_DONE
            if number:
                cycle = max(cycle, state["search_pushed"][number - 1] + 1)
            starts.append(cycle)
        return starts[path]

    # FIFO room
    def _room(self, state, word, size):
        """First cycle in which the FIFO credit admits size more words from word on."""
        oldest = word - self.depth + size - 1
        return state["pop"][oldest] + 1 if oldest >= 0 else 0

    def available(self, lane, word, taken):
        state = self.lane_state[lane]
        if word == 0:
            state.update(self._fresh())
        assert word == len(state["push"]), "stream words are asked for in order"
        path, index = divmod(word, STREAM_WORDS)
        self._path_start(state, min(path + 1, self.per_lane - 1))

        # source
        if index < 72:
            begin = self.start if path == 0 else state["phase_end"][path - 1] + 1
            if index:
                begin = max(begin, state["decision"] + 2)
            decision = self._decide_at_or_after(state, max(begin, self._room(state, word, 1)))
            state["decision"] = decision
            push = decision + self.WEIGHT_RETURN
        elif index < 77:
            ready = self._search_start(state, path) + self.SEARCH_READY
            push = max(ready, state["push"][-1] + 1, self._room(state, word, 1))
            if index == 76:
                state["search_pushed"].append(push)
        elif (index - 77) % 2 == 0:
            begin = state["search_pushed"][path] + 1
            if index > 77:
                begin = max(begin, state["phase_decision"] + self.PHASE_SPACING)
            decision = self._decide_at_or_after(state, max(begin, self._room(state, word, 2)))
            state["phase_decision"] = decision
            push = decision + self.PHASE_RETURN
        else:
            push = state["push"][-1] + 1
            if index == STREAM_WORDS - 1:
                state["phase_end"].append(push)

        # FIFO, output register and load port buffer
        pop = push + 1
        if word:
            pop = max(pop, state["offer"][-1])
        offer = pop + 1
        if word >= self.BUFFER:
            offer = max(offer, taken[lane][word - self.BUFFER] + 2)
        state["push"].append(push)
        state["pop"].append(pop)
        state["offer"].append(offer)
        if word:
            offer = max(offer, taken[lane][word - 1] + 1)
        return offer

    def search_edges(self):
        """Edge at which the last search word of each path is offered when the engine waits for it."""
        return [start + self.SEARCH_READY + 6 for state in self.lane_state for start in state["search_start"]]


def lane_timing(lanes):
    return LaneTiming(lanes) if lanes == 4 else OverlapTiming(lanes)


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
    timing = timing or lane_timing(lanes)
    streams = [[0] * STREAM_WORDS for _ in range(PATHS)]
    run = execute(lane_streams(streams, lanes), (0, 0, 15000, 0), lanes, timing, engine_start)
    if isinstance(timing, OverlapTiming):
        last_search = max(timing.search_edges())
    else:
        last_search = timing.start + timing.SEARCH_FIRST + 4
    lane_idle = max(run.taken[lane][-1] for lane in range(lanes))
    result = run.emit_cycles[3] + RESULT_DELAY
    return Schedule(lanes, engine_start, len(rom_image(lanes).words), last_search,
                    engine_start + FETCH_DELAY, run.end_cycle, run.emit_cycles[3], result,
                    run.emit_cycles[3] - last_search, run.end_cycle - engine_start, lane_idle, run.stalls)
