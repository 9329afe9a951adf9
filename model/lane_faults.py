# ============================================================================
# lane_faults.py  Lane datapath faults emulated on the model
# ============================================================================

from collections import namedtuple

import engine
import lane
import pde_model
from lane import CHANNELS, POINTS, PASSES, sat16
from records import decode_bank_word, to_unsigned

# ----------------------------------------------------------------------------
# Fault kinds
# ----------------------------------------------------------------------------

# Each fault sits in one lane, and with four lanes lane l processes path l.
#   diff_im_lsb     transform difference a_im - b_im with bit 0 of b_im inverted
#   no_left         fill never holds a valid channel below, so no interpolation
#   recip_bit4      interpolation reciprocal addressed with bit 4 of R - L set
#   sram_b_bit1     bit 1 of every word read from the lane's SRAM B is 0
#   shift_lsb       bit 0 of the search words' shift is 0
Fault = namedtuple("Fault", "kind lane")

KINDS = ("diff_im_lsb", "no_left", "recip_bit4", "sram_b_bit1", "shift_lsb")

# Reciprocal table as the ROM holds it: distances 0 and 1 and above 71 give 0
ROM_RECIP = [0, 0] + lane.RECIP[2:] + [0] * (128 - CHANNELS)


# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

def _clear_bit1(value):
    return value & ~2


def fill(words, present, gate, kind=None):
    """Grid and weights of one path, with the fill part of a fault applied."""
    if kind not in ("no_left", "recip_bit4", "sram_b_bit1"):
        return lane.lane_fill(words, present, gate)
    present = lane._bit_list(present)
    gate = lane._bit_list(gate)
    products = [decode_bank_word(word) for word in words]
    valid = [present[k] and not gate[k] for k in range(CHANNELS)]
    weights = [products[k][2] + 1 if valid[k] else 0 for k in range(CHANNELS)]

    # SRAM B holds each valid product and the number of the valid channel above
    stored = [(i, _clear_bit1(q)) if kind == "sram_b_bit1" else (i, q) for i, q, _ in products]

    grid = []
    left = None
    for k in range(CHANNELS):
        right = next((j for j in range(k, CHANNELS) if valid[j]), None)
        if valid[k]:
            grid.append(stored[k])
            left = k
            continue
        if right is None:
            grid.append(stored[left] if left is not None and kind != "no_left" else (0, 0))
            continue
        if left is None or kind == "no_left":
            grid.append(stored[right])
            continue
        right_number = _clear_bit1(right) if kind == "sram_b_bit1" else right
        distance = (right_number - left) & 0x7F
        if kind == "recip_bit4":
            distance |= 16
        fraction = ((k - left) * ROM_RECIP[distance]) & 0xFFFF
        grid.append(tuple(
            stored[left][part] + (((stored[right][part] - stored[left][part]) * fraction + 2 ** 15) >> 16)
            for part in (0, 1)))
    return grid, weights


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------

def transform_pass(data, stage, kind=None):
    """One pass as lane.transform_pass, with the transform part of a fault."""
    if kind != "diff_im_lsb":
        return lane.transform_pass(data, stage)
    span = (POINTS // 2) >> stage
    result = list(data)
    for base in range(0, POINTS, 2 * span):
        for m in range(span):
            i = base + m
            # pass 0 computes only the 72 butterflies that hold grid values
            if stage == 0 and i >= CHANNELS:
                continue
            a_re, a_im = data[i]
            b_re, b_im = data[i + span]
            t = m << stage
            result[i] = (sat16((a_re + b_re + 1) >> 1), sat16((a_im + b_im + 1) >> 1))
            diff_re = a_re - b_re
            diff_im = a_im - (b_im ^ 1)
            prod_re = diff_re * lane.TWIDDLE_RE[t] - diff_im * lane.TWIDDLE_IM[t]
            prod_im = diff_re * lane.TWIDDLE_IM[t] + diff_im * lane.TWIDDLE_RE[t]
            result[i + span] = (sat16((prod_re + 2 ** 15) >> 16), sat16((prod_im + 2 ** 15) >> 16))
    return result


def fft(grid, kind=None):
    data = lane.transform_input(grid)
    for stage in range(PASSES):
        data = transform_pass(data, stage, kind)
        # passes 2, 4 and 6 read what passes 1, 3 and 5 wrote to SRAM B
        if kind == "sram_b_bit1" and stage in (1, 3, 5):
            data = [(re, _clear_bit1(im)) for re, im in data]
    return [data[lane.bitrev8(n)] for n in range(POINTS)]


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def search(bins, weight_sum, peak_factor, noise_factor, min_weight, kind=None):
    """Gate, bin and the three shifted values, with the search part of a fault."""
    magnitudes = [re * re + im * im for re, im in bins]
    peak = max(magnitudes)
    noise = sum(magnitudes) >> 8
    threshold = max((peak * peak_factor) >> 8, (noise * noise_factor) >> 4)

    # the scan reads the magnitudes back from SRAM B; peak and noise come
    # from the values as they are written
    scanned = [_clear_bit1(value) for value in magnitudes] if kind == "sram_b_bit1" else magnitudes
    first = None
    for n in range(POINTS):
        here = scanned[n]
        if here > threshold and here >= scanned[n - 1] and here >= scanned[(n + 1) % POINTS]:
            first = n
            break
    n = first if first is not None else 0
    triple = [scanned[(n - 1) % POINTS], scanned[n], scanned[(n + 1) % POINTS]]
    shift = 0
    while (max(triple) >> shift) >= 2 ** 23:
        shift += 1
    if kind == "shift_lsb":
        shift &= ~1
    values = [(value >> shift) & 0xFFFFFF for value in triple]
    gate = 1 if first is not None and weight_sum >= min_weight else 0
    return gate, n, values, shift


# ----------------------------------------------------------------------------
# Stream and packet
# ----------------------------------------------------------------------------

def stream(words, present, gate, peak_factor, noise_factor, min_weight, kind=None):
    """The 221 stream words of one path with a fault of the given kind."""
    grid, weights = fill(words, present, gate, kind)
    bins = fft(grid, kind)
    found_gate, n, values, _ = search(bins, sum(weights), peak_factor, noise_factor, min_weight, kind)
    phases = lane.lane_phases(words, present)
    words_out = list(weights) + [found_gate, n] + values
    for k in range(CHANNELS):
        words_out += [to_unsigned(phases[k], 32), weights[k]]
    return words_out


def procedure_streams(procedure, fault=None):
    config = procedure.config
    return [stream(procedure.words[path], procedure.present[path], config["gate"], config["peak_factor"],
                   config["noise_factor"], config["min_weight"],
                   fault.kind if fault is not None and fault.lane == path else None)
            for path in range(pde_model.PATHS)]


def faulty_packet(procedure, fault):
    """Packet of a procedure with one lane fault and four lanes."""
    # A faulty stream may hold operands that the model's range check rejects,
    # whereas the engine wraps them, so the check is off here.
    streams = engine.lane_streams(procedure_streams(procedure, fault), pde_model.PATHS)
    run = engine.execute(streams, pde_model.engine_params(procedure), pde_model.PATHS, check=False)
    return pde_model.result_packet(run.slots, procedure)


def search_summary(procedure, path, fault=None):
    """(gate, bin, values, shift) of one path, for reports."""
    config = procedure.config
    kind = fault.kind if fault is not None and fault.lane == path else None
    grid, weights = fill(procedure.words[path], procedure.present[path], config["gate"], kind)
    return search(fft(grid, kind), sum(weights), config["peak_factor"], config["noise_factor"],
                  config["min_weight"], kind)
