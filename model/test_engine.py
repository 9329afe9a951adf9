#!/usr/bin/env python3
# ============================================================================
# test_engine.py  Engine program against a double-precision estimator
# ============================================================================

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
RESULT_EDGE = {4: 3872, 2: 6242, 1: 12282}
LIMIT = {4: 4500, 2: 6700, 1: 11100}

# Largest difference, in packet units, between the engine and the
# double-precision estimator, the 0.5 of the final rounding included.
TOLERANCE = 1.0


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


def path_stream(distance, pattern, noise, rng, amplitude=8000, min_weight=16):
    slope = -distance / METRES_PER_TURN
    theta = rng.random()
    words = []
    present = []
    for k in range(72):
        phase = theta + slope * k + rng.gauss(0.0, noise)
        re = max(-16384, min(16383, round(amplitude * math.cos(2 * math.pi * phase))))
        im = max(-16384, min(16383, round(amplitude * math.sin(2 * math.pi * phase))))
        words.append(bank_word(re, im, pattern[k] or 0))
        present.append(0 if pattern[k] is None else 1)
    return lane.lane_stream(words, present, 0, 64, 64, min_weight)


def procedure(rng, distance, kinds, noise):
    return [path_stream(distance, quality_pattern(kind, rng), noise, rng) for kind in kinds]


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
        delta = (low - high) / (2 * max(2 * mid - low - high, 2 ** 20))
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
    kinds = ["full", "mixed", "gaps", "sparse", "few"]
    worst = {}
    for trial in range(100):
        kind = kinds[trial % len(kinds)]
        paths = 1 + trial % 4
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
    assert engine.schedule(4, ENGINE_START).result <= LIMIT[4]
    assert engine.schedule(2, ENGINE_START).result <= LIMIT[2]

    # the issue cycles do not depend on the data
    rng = random.Random(6)
    timing = engine.LaneTiming(4)
    runs = []
    for _ in range(2):
        streams = engine.lane_streams([random_stream(rng) for _ in range(4)], 4)
        runs.append(engine.execute(streams, (0, 15, 15000, 0), 4, timing, ENGINE_START))
    assert runs[0].emit_cycles == runs[1].emit_cycles and runs[0].taken == runs[1].taken


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass %s" % test.__name__)


if __name__ == "__main__":
    main()
