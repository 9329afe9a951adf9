#!/usr/bin/env python3
# ============================================================================
# test_engine.py  Engine program against a double-precision estimator
# ============================================================================

import cmath
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, os.pardir, "microcode"))

import engine
import generate
import lane
from records import bank_word

METRES_PER_TURN = 149.896229
ENGINE_START = 1000
RESULT_EDGE = {4: 3883, 2: 5486, 1: 9946}
LIMIT = {4: 4500, 2: 6700, 1: 11100}

# Largest difference, in packet units, between the engine and the
# double-precision estimator, the 0.5 of the final rounding included.
TOLERANCE = 0.55


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

def quality_pattern(kind, rng):
    """Quality per channel, None for a missing tone."""
    if kind == "full":
        return [3] * 72
    if kind == "mixed":
        return [rng.choice([0, 1, 2, 3]) for _ in range(72)]
    if kind == "gaps":
        pattern = [3] * 72
        for _ in range(rng.randrange(1, 4)):
            begin = rng.randrange(72)
            for k in range(begin, min(72, begin + rng.randrange(5, 20))):
                pattern[k] = None
        return pattern
    if kind == "sparse":
        return [3 if k % 6 == 0 else None for k in range(72)]
    if kind == "few":
        pattern = [None] * 72
        begin = rng.randrange(60)
        for k in range(begin, begin + rng.randrange(4, 12)):
            pattern[k] = rng.choice([2, 3])
        return pattern
    return [None] * 72


def path_stream(distance, pattern, noise, rng, amplitude=8000, min_weight=16, echo=None):
    """Lane stream of one path; echo is (extra distance, gain) of a second arrival."""
    slope = -distance / METRES_PER_TURN
    theta = rng.random()
    words = []
    present = []
    for k in range(72):
        value = cmath.exp(2j * math.pi * (theta + slope * k + rng.gauss(0.0, noise)))
        if echo is not None:
            value += echo[1] * cmath.exp(2j * math.pi * (theta - (distance + echo[0]) / METRES_PER_TURN * k))
            value /= 1 + echo[1]
        re = max(-16384, min(16383, round(amplitude * value.real)))
        im = max(-16384, min(16383, round(amplitude * value.imag)))
        words.append(bank_word(re, im, pattern[k] or 0))
        present.append(0 if pattern[k] is None else 1)
    return lane.lane_stream(words, present, 0, 64, 64, min_weight)


def procedure(rng, distance, kinds, noise):
    streams = []
    for kind in kinds:
        echo = None
        if kind == "echo":
            echo = (rng.uniform(3.0, 20.0), rng.uniform(0.5, 1.6))
            kind = "mixed"
        streams.append(path_stream(distance, quality_pattern(kind, rng), noise, rng, echo=echo))
    return streams


# ----------------------------------------------------------------------------
# Double-precision estimator
# ----------------------------------------------------------------------------

def wrap(value):
    return value - math.floor(value + 0.5)


def reference(streams, params):
    """The engine's estimator in double precision: distance before rounding and the other slots."""
    sequence, present, scale, offset = params
    paths = []
    for stream in streams:
        gate, peak_bin, low, mid, high = stream[72:77]
        phases = [engine.sx32(stream[77 + 2 * k]) / 2 ** 24 for k in range(72)]
        weights = [stream[78 + 2 * k] for k in range(72)]
        rise = max((mid - low) / 4, 1)
        fall = max((mid - high) / 4, 1)
        delta = (rise - fall) / (2 * (rise + fall))
        coarse = -(peak_bin + delta) / 256

        offset_turns = 0.0
        unwrapped = []
        for k in range(72):
            residual = wrap(phases[k] - coarse * k - offset_turns)
            unwrapped.append(offset_turns + residual)
            offset_turns += weights[k] / 8 * residual

        total = sum(weights)
        slope = 0.0
        if total:
            mean = sum(w * k for k, w in enumerate(weights)) / total
            spread = sum(w * (k - mean) ** 2 for k, w in enumerate(weights))
            if spread > 0:
                slope = sum(w * (k - mean) * u for k, (w, u) in enumerate(zip(weights, unwrapped))) / spread
        turns = -(coarse + slope)
        turns -= math.floor(turns + 1 / 16)
        paths.append((gate, total, peak_bin, turns))

    weights = [gate * math.ceil(total / 16) for gate, total, _, _ in paths]
    distance = 0.0
    if sum(weights):
        turns = sum(w * path[3] for w, path in zip(weights, paths)) / sum(weights)
        distance = min(max(turns * scale * METRES_PER_TURN / 150 + offset, 0), 65535)
    quality = sum(gate * total for gate, total, _, _ in paths)
    first_bin = next((peak_bin for gate, _, peak_bin, _ in paths if gate), 0)
    used = sum(gate << path for path, (gate, _, _, _) in enumerate(paths))
    return distance, [quality, (first_bin << 8) | sequence, (used << 12) | (present << 8)]


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_rom_up_to_date():
    with open(os.path.join(HERE, os.pardir, "rtl", "pde_microcode_rom.sv")) as handle:
        assert handle.read() == generate.rom_text(), "run python3 microcode/generate.py"


def test_known_distances():
    rng = random.Random(1)
    for distance in (0.25, 1.0, 7.5, 33.33, 75.0, 110.0, 139.0):
        streams = procedure(rng, distance, ["full"] * 4, 0.0)
        slots = engine.run_engine(streams, (9, 15, 15000, 0))
        assert abs(slots[0] - distance * 100) <= 1.5, (distance, slots)


def test_against_double():
    rng = random.Random(2)
    kinds = ["full", "mixed", "gaps", "sparse", "few", "echo"]
    worst = {}
    for trial in range(120):
        kind = kinds[trial % len(kinds)]
        paths = 1 + (trial // len(kinds)) % 4
        noise = (0.0, 0.005, 0.02)[trial % 3]
        distance = rng.uniform(0.0, 140.0)
        streams = procedure(rng, distance, [kind] * paths + ["absent"] * (4 - paths), noise)
        params = (trial, (1 << paths) - 1, 15000, 0)
        slots = engine.run_engine(streams, params)
        distance_ref, others = reference(streams, params)
        assert slots[1:] == others, (trial, slots, others)
        error = slots[0] - distance_ref
        key = (kind, paths)
        worst[key] = max(worst.get(key, 0.0), abs(error))
        assert abs(error) <= TOLERANCE, (trial, kind, paths, noise, distance, slots[0], distance_ref)
    print("largest |engine - double| in cm, by weight pattern and path count")
    print("  %-7s %6s %6s %6s %6s" % ("", "1", "2", "3", "4"))
    for kind in kinds:
        print("  %-7s %s" % (kind, " ".join("%6.3f" % worst[(kind, paths)] for paths in range(1, 5))))


def test_packet_cases():
    rng = random.Random(3)
    streams = procedure(rng, 20.0, ["absent"] * 4, 0.0)
    assert engine.run_engine(streams, (7, 0, 15000, 0)) == [0, 0, 7, 0]

    streams = procedure(rng, 20.0, ["absent", "full", "absent", "full"], 0.0)
    slots = engine.run_engine(streams, (200, 10, 15000, 0))
    distance, others = reference(streams, (200, 10, 15000, 0))
    assert slots[1:] == others and slots[2] & 255 == 200
    assert abs(slots[0] - distance) <= TOLERANCE

    assert engine.run_engine(streams, (0, 10, 15000, -(1 << 20)))[0] == 0
    assert engine.run_engine(streams, (0, 10, 15000, 1 << 20))[0] == 65535
    assert abs(engine.run_engine(streams, (0, 10, 150000, 0))[0] - 20000) <= 10


def search_stream(weights, peak_bin, values, phases=None):
    """Path stream with given weights, search words and phases (0 when not given)."""
    phases = phases or [0] * 72
    stream = list(weights) + [1, peak_bin] + list(values)
    for k in range(72):
        stream += [phases[k] & 0xFFFFFFFF, weights[k]]
    return stream


def coarse_slopes(streams, lanes=4):
    """ns0 of each path, modulo 2**24, as the phase loop finds it."""
    image = engine.rom_image(lanes)
    run = engine.execute(engine.lane_streams(streams, lanes), (0, 15, 15000, 0), lanes, trace=True)
    slopes = {}
    for label, address, names in image.marks:
        before = next(index for index, record in enumerate(run.trace) if record[1] == address) - 1
        for name, number in names.items():
            slopes[int(name[3:])] = run.trace[before][2][number] & 0xFFFFFF
    return slopes


def rounded(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def expected_offset(values):
    """delta x 2**16 from the engine's rule on the three search values."""
    low, mid, high = values
    quarter = rounded(mid, 2)
    rise = max(quarter + rounded(-low, 2), 1)
    fall = max(quarter + rounded(-high, 2), 1)
    return (rise - fall) / (2 * (rise + fall)) * 2 ** 16


def test_coarse_slope():
    """Parabolic peaks with a known vertex n + delta give ns0 = (n + delta) 2**16."""
    weights = [4] * 72
    top = (1 << 23) - 1
    for peak_bin in (2, 71, 200, 255):
        for delta in (-0.45, -0.3, -0.1, 0.0, 0.1, 0.3, 0.45):
            for curvature in (1 << 21, 1 << 17, 1 << 12):
                values = [round(top - curvature * (j - delta) ** 2) for j in (-1, 0, 1)]
                streams = [search_stream(weights, peak_bin, values) for _ in range(4)]
                found = coarse_slopes(streams)[0]
                exact = (peak_bin * 2 ** 16 + round(expected_offset(values))) % (1 << 24)
                assert abs(found - exact) <= 1, (peak_bin, delta, curvature, found, exact)
                vertex = (peak_bin + delta) * 2 ** 16
                assert abs((found - vertex + (1 << 23)) % (1 << 24) - (1 << 23)) <= 2 ** 16 * 0.01 + 1, \
                    (peak_bin, delta, curvature, found, vertex)


def test_peak_division_range():
    """The offset stays exact to one unit for u + v from 2 to 2**22, and within half a bin for any values."""
    rng = random.Random(7)
    weights = [4] * 72
    cases = []
    for size in range(0, 21):
        for _ in range(6):
            rise = min(rng.randrange(1 << size, 2 << size), (1 << 21) - 1)
            fall = max(1, round(rise * rng.uniform(0.0, 1.0)))
            if rng.random() < 0.5:
                rise, fall = fall, rise
            mid = min((1 << 23) - 1, 4 * max(rise, fall) + rng.randrange(4))
            cases.append([mid - 4 * rise, mid, mid - 4 * fall])
    for _ in range(60):
        cases.append([rng.randrange(1 << 23) for _ in range(3)])
    cases += [[5, 5, 5], [0, 0, 0], [(1 << 23) - 1, 0, (1 << 23) - 1], [0, 0, (1 << 23) - 1]]
    for start in range(0, len(cases), 4):
        group = cases[start:start + 4]
        group += [group[-1]] * (4 - len(group))
        slopes = coarse_slopes([search_stream(weights, 100, values) for values in group])
        for path, values in enumerate(group):
            offset = (slopes[path] - 100 * 2 ** 16 + (1 << 23)) % (1 << 24) - (1 << 23)
            assert abs(offset - expected_offset(values)) <= 1, (values, offset, expected_offset(values))
            assert abs(offset) <= 1 << 15, (values, offset)


def test_sign_through_unwrapping():
    """Two channels, 0 and 71, with zero phase: the distance is the whole turns of 71 ns0, so it shows the sign."""
    weights = [4] + [0] * 70 + [4]
    for peak_bin, delta in ((2, 0.3), (2, -0.3), (30, 0.4), (30, -0.4), (100, 0.2), (100, -0.2)):
        values = [round((1 << 23) - 1 - (1 << 21) * (j - delta) ** 2) for j in (-1, 0, 1)]
        stream = search_stream(weights, peak_bin, values)
        turns = round(71 * (peak_bin + delta) / 256) / 71
        turns -= math.floor(turns + 1 / 16)
        expected = round(turns * 15000 * METRES_PER_TURN / 150)
        slots = engine.run_engine([stream, stream, stream, stream], (0, 15, 15000, 0))
        assert abs(slots[0] - expected) <= 1, (peak_bin, delta, slots[0], expected)


def test_coarse_bin_offset():
    """A first-path bin far from the phase slope must not leak into the distance."""
    rng = random.Random(8)
    for distance in (5.0, 40.0, 90.0):
        for shift in (-24, -12, 12, 24):
            stream = list(path_stream(distance, quality_pattern("mixed", rng), 0.0, rng))
            stream[73] = (stream[73] + shift) % 256
            slots = engine.run_engine([stream] * 4, (0, 15, 15000, 0))
            reference_distance, _ = reference([stream] * 4, (0, 15, 15000, 0))
            assert abs(slots[0] - reference_distance) <= TOLERANCE, (distance, shift, slots[0], reference_distance)
            assert abs(slots[0] - distance * 100) <= 1.5, (distance, shift, slots[0])


def test_guard():
    rng = random.Random(4)
    streams = procedure(rng, 5.0, ["full"] * 4, 0.0)
    streams[2] = list(streams[2])
    streams[2][10] = 1 << 23
    try:
        engine.run_engine(streams, (0, 15, 15000, 0))
    except engine.OperandRangeError as error:
        print("guard: %s" % error)
    else:
        raise AssertionError("a weight word of 2**23 passed the operand guard")


def random_stream(rng):
    style = rng.choice(["full", "zero", "one", "two", "edge", "random", "random"])
    weights = [rng.randrange(5) for _ in range(72)]
    if style == "full":
        weights = [4] * 72
    elif style in ("zero", "one", "two"):
        weights = [0] * 72
        for _ in range(("zero", "one", "two").index(style)):
            weights[rng.randrange(72)] = rng.randrange(1, 5)
    elif style == "edge":
        weights = [4] + [0] * 70 + [4]
    values = [rng.choice([0, (1 << 23) - 1, rng.randrange(1 << 23)]) for _ in range(3)]
    stream = weights + [rng.randrange(2), rng.randrange(256)] + values
    for k in range(72):
        phase = rng.choice([rng.randrange(-(1 << 23), 1 << 23), -(1 << 23), (1 << 23) - 1])
        stream += [phase & 0xFFFFFFFF, weights[k]]
    return stream


def test_lanes_agree_and_guard_holds():
    rng = random.Random(5)
    for _ in range(60):
        streams = [random_stream(rng) for _ in range(4)]
        params = (rng.randrange(256), rng.randrange(16), rng.choice([1, 15000, 150000, (1 << 21) - 1]),
                  rng.choice([0, -500, 1000, -(1 << 20), 1 << 20]))
        slots = [engine.run_engine(streams, params, lanes) for lanes in (4, 2, 1)]
        assert slots[0] == slots[1] == slots[2], slots


def test_schedule():
    for lanes in (4, 2, 1):
        figures = engine.schedule(lanes, ENGINE_START)
        print("LANES = %d: %d words, result at edge %d (limit %d), last lane word taken at %d, "
              "program %d cycles" % (lanes, figures.rom_words, figures.result, LIMIT[lanes],
                                     figures.lane_idle, figures.length))
        assert figures.result == RESULT_EDGE[lanes], figures
        assert figures.result <= LIMIT[lanes], figures

    # the issue cycles do not depend on the data
    rng = random.Random(6)
    for lanes in (4, 2, 1):
        runs = []
        for _ in range(2):
            streams = engine.lane_streams([random_stream(rng) for _ in range(4)], lanes)
            runs.append(engine.execute(streams, (0, 15, 15000, 0), lanes, engine.lane_timing(lanes), ENGINE_START))
        assert runs[0].emit_cycles == runs[1].emit_cycles and runs[0].taken == runs[1].taken, lanes


def test_overlap_schedule():
    # Path j + 1 starts 2,242 cycles after path j, because its first pass
    # writes the SRAM that the search of path j reads until 263 cycles
    # after the search start, and the search words wait for the path before.
    for lanes in (2, 1):
        timing = engine.lane_timing(lanes)
        engine.schedule(lanes, ENGINE_START, timing)
        for state in timing.lane_state:
            starts = state["path_start"]
            assert [later - earlier for earlier, later in zip(starts, starts[1:])] == [2242] * (len(starts) - 1)
            for path, search in enumerate(state["search_start"]):
                assert search == starts[path] + timing.TRANSFORM_DONE
                if path + 1 < len(starts):
                    assert starts[path + 1] - search >= timing.NEXT_PATH
                    assert state["search_pushed"][path] < state["search_start"][path + 1]

    # a FIFO of six words holds the phase loop back, and twelve do not
    for lanes in (2, 1):
        short = engine.schedule(lanes, ENGINE_START, engine.OverlapTiming(lanes, depth=6)).result
        deep = engine.schedule(lanes, ENGINE_START, engine.OverlapTiming(lanes, depth=16)).result
        assert short > RESULT_EDGE[lanes] == deep, (lanes, short, deep)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass %s" % test.__name__)


if __name__ == "__main__":
    main()
