#!/usr/bin/env python3
# ============================================================================
# find_sensitive.py  Search for procedures that expose lane faults
# ============================================================================
#
# Usage: find_sensitive.py ties PATH GAPS SEED [BIN]
#        find_sensitive.py peaks PATH SEED SCALE SHIFT [FIRST LAST STEP]

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors
import lane_faults
import pde_model
from lane_faults import KINDS, Fault
from records import decode_packet

BIN_METRES = gen_vectors.LIGHT / (2 * gen_vectors.SPACING) / 256
STEP = 1e-4


def procedure_of(tones, config=None):
    block = pde_model.Block()
    if config:
        block.config.update(config)
    for tone in tones:
        block.accept(tone)
    return block.close(0)


def tie_procedure(path, distance, seed, gaps):
    # the other paths leave the path's own lane alone, so light ones do here
    return procedure_of(gen_vectors.single_path_tones(path, distance, seed, gaps))


def search_flips(procedure, path, kinds=KINDS):
    """Kinds whose fault in the path's lane changes its gate or first-path bin."""
    normal = lane_faults.search_summary(procedure, path)[:2]
    return {kind for kind in kinds if lane_faults.search_summary(procedure, path, Fault(kind, path))[:2] != normal}


def packet_flips(procedure, path, kinds=KINDS):
    """Change of the packet's distance for each kind whose fault changes the packet."""
    normal = pde_model.process(procedure).packet
    changes = {}
    for kind in kinds:
        faulty = lane_faults.faulty_packet(procedure, Fault(kind, path))
        if faulty != normal:
            changes[kind] = decode_packet(faulty)["distance"] - decode_packet(normal)["distance"]
    return changes


# ----------------------------------------------------------------------------
# Ties between two bins
# ----------------------------------------------------------------------------

def tie_distance(path, gaps, seed, first):
    """Distance in bin first's upper half at which the first-path bin changes, or None."""
    def first_bin(distance):
        return lane_faults.search_summary(tie_procedure(path, distance, seed, gaps), path)[1]

    low, high = (first + 0.1) * BIN_METRES, (first + 0.9) * BIN_METRES
    low_bin = first_bin(low)
    if first_bin(high) == low_bin:
        return None
    for _ in range(30):
        middle = (low + high) / 2
        if first_bin(middle) == low_bin:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def tie_window(path, gaps, seed, first, span=60):
    """Distances around a tie, on a 0.1 mm grid, with the bin and the kinds that move it."""
    centre = tie_distance(path, gaps, seed, first)
    if centre is None:
        return []
    window = []
    for step in range(-span, span + 1):
        distance = round(round(centre, 4) + step * STEP, 4)
        procedure = tie_procedure(path, distance, seed, gaps)
        window.append((distance, lane_faults.search_summary(procedure, path)[1],
                       search_flips(procedure, path)))
    return window


def best_tie(window, kinds=KINDS):
    """Distance whose own flips and both neighbours' cover the most kinds."""
    best = None
    for index in range(1, len(window) - 1):
        common = window[index][2] & window[index - 1][2] & window[index + 1][2] & set(kinds)
        score = (len(common), len(window[index][2]))
        if best is None or score > best[0]:
            best = (score, window[index][0], sorted(common))
    return best


# ----------------------------------------------------------------------------
# Saturating peaks at a fine scale
# ----------------------------------------------------------------------------

def peak_procedure(path, distance, seed, scale):
    config = {"distance_scale": scale,
              "distance_offset": gen_vectors.fine_offset(distance, scale) & 0xFFFFFF}
    return procedure_of(gen_vectors.single_path_tones(path, distance, seed, full_scale=True), config)


def main(argv):
    # ties: the window around the first tie from bin BIN up, and its best distance
    if len(argv) >= 4 and argv[0] == "ties":
        path, gaps, seed = int(argv[1]), argv[2], int(argv[3])
        firsts = [int(argv[4])] if len(argv) > 4 else range(8, 120, 9)
        for first in firsts:
            window = tie_window(path, gaps, seed, first)
            if not window:
                continue
            for distance, found, kinds in window:
                print(f"{distance:9.4f} bin {found:3d} {' '.join(sorted(kinds))}")
            print("best", best_tie(window))
            return 0
        print("no tie found")
        return 1
    # peaks: distances whose search words take SHIFT, and the distance change of each kind
    if len(argv) >= 5 and argv[0] == "peaks":
        path, seed, scale, shift = int(argv[1]), int(argv[2]), int(argv[3]), int(argv[4])
        first, last, step = (float(value) for value in argv[5:8]) if len(argv) >= 8 else (1.0, 13.0, 0.37)
        distance = first
        while distance <= last:
            procedure = peak_procedure(path, round(distance, 4), seed, scale)
            summary = lane_faults.search_summary(procedure, path)
            if summary[3] == shift:
                print(f"{distance:9.4f} bin {summary[1]:3d} shift {summary[3]} {packet_flips(procedure, path)}")
            distance += step
        return 0
    print("usage: find_sensitive.py ties PATH GAPS SEED [BIN]\n"
          "       find_sensitive.py peaks PATH SEED SCALE SHIFT [FIRST LAST STEP]", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
