# ============================================================================
# test_model.py  Hand-computed checks of the reference model
# ============================================================================

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lane
import pde_model
import records
from phasor import phasor_product, tone_words


# ----------------------------------------------------------------------------
# Phasor unit
# ----------------------------------------------------------------------------

def test_phasor_rounding_ties():
    assert phasor_product(16, 0, 16, 0) == (1, 0)
    assert phasor_product(16, 0, -16, 0) == (0, 0)
    assert phasor_product(48, 0, -16, 0) == (-1, 0)
    assert phasor_product(0, 16, 0, 16) == (0, 0)
    assert phasor_product(0, 16, 16, 0) == (0, 1)
    assert phasor_product(1, 0, 255, 0) == (0, 0)
    assert phasor_product(1, 0, 257, 0) == (1, 0)


def test_phasor_saturation():
    assert phasor_product(-2048, -2048, -2048, -2048) == (0, 16383)
    assert phasor_product(-2048, 0, -2048, 0) == (8192, 0)
    assert phasor_product(-2048, -2048, -2048, 2047) == (16380, 4)
    assert phasor_product(-2048, 2047, 2047, 2047) == (-16372, -4)
    assert phasor_product(-2048, -2048, 2047, 2047) == (0, -16376)


def test_tone_words():
    record = records.tone_record(71, 2, -2048, -2048, -2048, -2048, 3, 1)
    bank, forward = tone_words(record)
    assert bank == (1 << 30) | (0 << 15) | 16383
    assert forward == (0 << 26) | (16383 << 11) | (1 << 9) | (71 << 2) | 2
    record = records.tone_record(5, 1, 16, 0, -16, 0, 2, 3)
    bank, forward = tone_words(record)
    assert bank == 2 << 30
    record = records.tone_record(100, 0, 48, 0, -16, 0, 0, 3)
    bank, forward = tone_words(record)
    assert forward == (0x7FFF << 26) | (100 << 2)


# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

def test_fill_two_valid_channels():
    words = [0] * 72
    words[10] = records.bank_word(100, -50, 2)
    words[13] = records.bank_word(101, -47, 0)
    words[20] = records.bank_word(5000, 5000, 3)
    present = (1 << 10) | (1 << 13) | (1 << 20)
    gate = 1 << 20
    grid, weights = lane.lane_fill(words, present, gate)
    assert grid[0] == (100, -50)
    assert grid[10] == (100, -50)
    assert grid[11] == (100, -49)
    assert grid[12] == (101, -48)
    assert grid[13] == (101, -47)
    assert grid[20] == (101, -47)
    assert grid[71] == (101, -47)
    assert weights[10] == 3 and weights[13] == 1
    assert sum(weights) == 4


def test_fill_tie_and_empty():
    words = [0] * 72
    words[0] = records.bank_word(0, 0, 3)
    words[2] = records.bank_word(1, -1, 3)
    grid, weights = lane.lane_fill(words, 0b101, 0)
    assert grid[1] == (1, 0)
    grid, weights = lane.lane_fill(words, 0, 0)
    assert grid == [(0, 0)] * 72
    assert weights == [0] * 72


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------

def test_fft_impulse_at_channel_0():
    grid = [(256, 0)] + [(0, 0)] * 71
    assert lane.fft(grid) == [(1, 0)] * 256


def test_fft_single_tone():
    grid = [(0, 0)] * 72
    grid[64] = (256, 0)
    bins = lane.fft(grid)
    rotation = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    assert bins == [rotation[n % 4] for n in range(256)]


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def test_cordic_axes():
    quarter = 2 ** 22
    tolerance = 64
    assert abs(lane.cordic(16000, 0)) <= tolerance
    assert abs(lane.cordic(0, 16000) - quarter) <= tolerance
    assert abs(lane.cordic(0, -16000) + quarter) <= tolerance
    half = lane.cordic(-16000, 0)
    assert min(abs(half - 2 ** 23), abs(half + 2 ** 23)) <= tolerance
    assert lane.cordic(0, 16000) == -lane.cordic(0, -16000)
    assert lane.cordic(-16000, 1) == -lane.cordic(-16000, -1)


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def spectrum(points):
    bins = [(1, 0)] * 256
    for n, value in points.items():
        bins[n] = (value, 0)
    return bins


def test_search_known_spectrum():
    bins = spectrum({5: 30, 6: 40, 7: 20, 40: 100, 41: 50})
    found = lane.search(bins, 100, 64, 64, 16)
    assert (found.peak, found.noise, found.threshold) == (10000, 61, 2500)
    assert (found.gate, found.bin, found.values, found.shift) == (1, 40, [1, 10000, 2500], 0)

    found = lane.search(bins, 100, 32, 64, 16)
    assert (found.gate, found.bin, found.values) == (1, 6, [900, 1600, 400])

    found = lane.search(bins, 100, 32, 64, 101)
    assert (found.gate, found.found, found.bin) == (0, True, 6)

    found = lane.search(bins, 100, 8, 255, 16)
    assert found.threshold == 972
    assert (found.gate, found.found, found.bin) == (1, True, 6)


def test_search_wrap_shift_and_miss():
    bins = spectrum({0: 3000, 255: 2000, 1: 100})
    found = lane.search(bins, 288, 64, 64, 16)
    assert (found.bin, found.shift) == (0, 1)
    assert found.values == [2000000, 4500000, 5000]

    bins = [(10, 0)] * 256
    found = lane.search(bins, 288, 64, 64, 16)
    assert (found.gate, found.found, found.bin, found.values) == (0, False, 0, [100, 100, 100])


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

def test_stream_layout():
    words = [records.bank_word(0, -16000, 3)] * 72
    stream = lane.lane_stream(words, (1 << 72) - 1, 1 << 71, 64, 64, 16)
    assert len(stream) == 221
    assert stream[:72] == [4] * 71 + [0]
    assert stream[72] == 1
    phase = stream[77]
    assert phase >> 23 == 0x1FF
    assert abs((phase - 2 ** 32) + 2 ** 22) <= 64
    assert stream[78] == 4 and stream[220] == 0


# ----------------------------------------------------------------------------
# Framing and banks
# ----------------------------------------------------------------------------

def test_snapshot_banks_and_reset():
    first = records.tone_record(5, 2, 16, 0, 16, 0)
    second = records.tone_record(5, 2, 48, 0, -16, 0, 1, 3)
    items = [
        records.config_record(3, 100),
        records.tone_record(5, 0, 16, 0, 16, 0),
        records.config_record(3, 200),
        records.tone_record(100, 0, 16, 0, 16, 0),
        first,
        second,
        records.end_record(),
        records.end_record(),
        pde_model.Reset(0),
        records.end_record(),
    ]
    forwards, results = pde_model.run(items, with_engine=False)
    assert len(forwards) == 4
    assert forwards[1] == (1 << 26) | (3 << 9) | (100 << 2)
    procedures = [result.procedure for result in results]
    assert [p.config["min_weight"] for p in procedures] == [100, 200, 16]
    assert [p.sequence for p in procedures] == [0, 1, 0]
    assert [p.bank for p in procedures] == [0, 1, 0]
    assert [p.path_present for p in procedures] == [0b101, 0, 0]
    assert procedures[0].present == [1 << 5, 0, 1 << 5, 0]
    assert procedures[0].words[2][5] == records.bank_word(-1, 0, 1)
    assert procedures[2].present == [0, 0, 0, 0]
    assert results[0].streams[1][:77] == [0] * 77
    assert [p.missing for p in procedures] == [142, 0, 0]


def test_missing_count():
    def tone(channel, path):
        return records.tone_record(channel, path, 16, 0, 16, 0)

    def counts(items):
        _, results = pde_model.run(items, with_engine=False)
        return [result.procedure.missing for result in results]

    end = records.end_record()
    full = [tone(k, p) for k in range(72) for p in range(4)]
    thirty_two = [tone(k, p) for k in range(8) for p in range(4)]

    # complete, empty and records that are not tones
    assert counts(full + [end, end]) == [0, 0]
    assert counts([records.config_record(3, 1), records.reserved_record(tone(5, 1)), end]) == [0]

    # repeats, channels above 71 and gated channels
    assert counts([tone(k, 2) for k in range(72)] + [tone(3, 2), tone(100, 2), end]) == [0]
    assert counts([tone(0, 0), tone(72, 1), tone(127, 1), end]) == [143]
    assert counts([records.config_record(0, (1 << 48) - 1), tone(0, 0), tone(1, 0), end]) == [70]

    # saturation
    assert counts([tone(0, p) for p in range(4)] + [end]) == [255]
    assert counts(thirty_two + [end]) == [255]
    assert counts(thirty_two + [tone(8, 0), end]) == [255]
    assert counts(thirty_two + [tone(8, 0), tone(8, 1), tone(8, 1), end]) == [254]

    # banks and reset
    assert counts(full + [end, tone(0, 0), end, tone(1, 1), end]) == [0, 71, 71]
    assert counts(full[:100] + [pde_model.Reset(0), tone(0, 3), end]) == [71]


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            line = traceback.extract_tb(error.__traceback__)[-1]
            print(f"FAIL {test.__name__} line {line.lineno}: {line.line}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
