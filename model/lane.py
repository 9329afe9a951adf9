# ============================================================================
# lane.py  Path lane fill, transform, search and phase
# ============================================================================

import math
from collections import namedtuple

from records import decode_bank_word, to_unsigned

CHANNELS = 72
POINTS = 256
PASSES = 8
CORDIC_STEPS = 16
STREAM_WORDS = 221


def _round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

RECIP = [0] + [(2 * 65536 + d) // (2 * d) for d in range(1, CHANNELS)]

TWIDDLE_RE = [_round_away(32767 * math.cos(2 * math.pi * t / POINTS)) for t in range(POINTS // 2)]
TWIDDLE_IM = [_round_away(32767 * math.sin(2 * math.pi * t / POINTS)) for t in range(POINTS // 2)]

ATAN = [_round_away(2 ** 24 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(CORDIC_STEPS)]


def _bit_list(mask, count=CHANNELS):
    if isinstance(mask, int):
        return [bool((mask >> k) & 1) for k in range(count)]
    return [bool(bit) for bit in mask]


def bitrev8(value):
    return int(format(value & 0xFF, "08b")[::-1], 2)


def sat16(value):
    return max(-32768, min(32767, value))


# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

def lane_fill(words, present, gate):
    """Return (grid, weights) for one path.

    words are the 72 bank words of the path, present and gate are 72-bit masks
    or lists of 72 flags. grid is a list of 72 (I, Q) pairs.
    """
    present = _bit_list(present)
    gate = _bit_list(gate)
    products = [decode_bank_word(word) for word in words]
    valid = [present[k] and not gate[k] for k in range(CHANNELS)]
    weights = [products[k][2] + 1 if valid[k] else 0 for k in range(CHANNELS)]

    grid = [None] * CHANNELS
    for k in range(CHANNELS):
        if valid[k]:
            grid[k] = (products[k][0], products[k][1])

    for k in range(CHANNELS):
        if valid[k]:
            continue
        left = next((j for j in range(k - 1, -1, -1) if valid[j]), None)
        right = next((j for j in range(k + 1, CHANNELS) if valid[j]), None)
        if left is not None and right is not None:
            fraction = (k - left) * RECIP[right - left]
            grid[k] = tuple(
                grid[left][part] + (((grid[right][part] - grid[left][part]) * fraction + 2 ** 15) >> 16)
                for part in (0, 1))
        elif left is not None:
            grid[k] = grid[left]
        elif right is not None:
            grid[k] = grid[right]
        else:
            grid[k] = (0, 0)

    return grid, weights


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------

def transform_pass(data, stage):
    """One pass of the 256-point inverse FFT on 256 (re, im) words."""
    span = (POINTS // 2) >> stage
    result = list(data)
    for base in range(0, POINTS, 2 * span):
        for m in range(span):
            i = base + m
            a_re, a_im = data[i]
            b_re, b_im = data[i + span]
            t = m << stage
            result[i] = (sat16((a_re + b_re + 1) >> 1), sat16((a_im + b_im + 1) >> 1))
            diff_re = a_re - b_re
            diff_im = a_im - b_im
            prod_re = diff_re * TWIDDLE_RE[t] - diff_im * TWIDDLE_IM[t]
            prod_im = diff_re * TWIDDLE_IM[t] + diff_im * TWIDDLE_RE[t]
            result[i + span] = (sat16((prod_re + 2 ** 15) >> 16), sat16((prod_im + 2 ** 15) >> 16))
    return result


def transform_input(grid):
    return [tuple(point) for point in grid] + [(0, 0)] * (POINTS - len(grid))


def transform(grid, passes=PASSES):
    """Return the 256 words in address order after the given number of passes."""
    data = transform_input(grid)
    for stage in range(passes):
        data = transform_pass(data, stage)
    return data


def fft(grid):
    """Return the 256 output bins in natural order (bin n at index n)."""
    data = transform(grid)
    return [data[bitrev8(n)] for n in range(POINTS)]


def pack_word(re, im):
    return (to_unsigned(re, 16) << 16) | to_unsigned(im, 16)


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

SearchResult = namedtuple(
    "SearchResult", "gate found bin values shift peak noise threshold weight_sum magnitudes")


def search(bins, weight_sum, peak_factor, noise_factor, min_weight):
    """First-path search over 256 bins in natural order."""
    magnitudes = [re * re + im * im for re, im in bins]
    peak = max(magnitudes)
    noise = sum(magnitudes) >> 8
    threshold = max((peak * peak_factor) >> 8, (noise * noise_factor) >> 4)

    first = None
    for n in range(POINTS):
        here = magnitudes[n]
        if here > threshold and here >= magnitudes[n - 1] and here >= magnitudes[(n + 1) % POINTS]:
            first = n
            break

    found = first is not None
    n = first if found else 0
    triple = [magnitudes[(n - 1) % POINTS], magnitudes[n], magnitudes[(n + 1) % POINTS]]
    shift = 0
    while (max(triple) >> shift) >= 2 ** 23:
        shift += 1
    values = [value >> shift for value in triple]
    gate = 1 if found and weight_sum >= min_weight else 0
    return SearchResult(gate, found, n, values, shift, peak, noise, threshold, weight_sum, magnitudes)


# ----------------------------------------------------------------------------
# Phase
# ----------------------------------------------------------------------------

def cordic(i, q):
    """Phase of the 15-bit product I + jQ in turns scaled by 2**24, signed 24 bits."""
    if i >= 0:
        x, y, z = i << 2, q << 2, 0
    else:
        x, y, z = -i << 2, -q << 2, 2 ** 23
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
        assert -2 ** 19 <= x < 2 ** 19 and -2 ** 19 <= y < 2 ** 19, "CORDIC leaves 20 bits"
    z &= 2 ** 24 - 1
    return z - 2 ** 24 if z >= 2 ** 23 else z


def lane_phases(words, present):
    present = _bit_list(present)
    phases = []
    for k in range(CHANNELS):
        if present[k]:
            prod_i, prod_q, _ = decode_bank_word(words[k])
            phases.append(cordic(prod_i, prod_q))
        else:
            phases.append(0)
    return phases


# ----------------------------------------------------------------------------
# Whole path
# ----------------------------------------------------------------------------

PathResult = namedtuple("PathResult", "grid weights bins search phases stream")


def lane_path(words, present, gate, peak_factor, noise_factor, min_weight):
    """Run one path through the lane and keep every intermediate result."""
    grid, weights = lane_fill(words, present, gate)
    bins = fft(grid)
    found = search(bins, sum(weights), peak_factor, noise_factor, min_weight)
    phases = lane_phases(words, present)

    stream = list(weights)
    stream += [found.gate, found.bin] + found.values
    for k in range(CHANNELS):
        stream += [to_unsigned(phases[k], 32), weights[k]]
    assert len(stream) == STREAM_WORDS
    return PathResult(grid, weights, bins, found, phases, stream)


def lane_stream(words, present, gate, peak_factor, noise_factor, min_weight):
    """Return the 221 stream words (32-bit, unsigned) of one path."""
    return lane_path(words, present, gate, peak_factor, noise_factor, min_weight).stream
