# ============================================================================
# floatref.py  Double-precision distance estimate of a procedure
# ============================================================================

import math

import numpy

from records import sign_extend

CHANNELS = 72
POINTS = 256
PATHS = 4
METRES_PER_TURN = 299792458.0 / 2e6
WINDOW_START = -1 / 16
TRACKING_GAIN = 1 / 8


def _wrap(turns):
    return turns - math.floor(turns + 0.5)


def _interpolate(values, valid):
    grid = numpy.zeros(CHANNELS, dtype=complex)
    index = [k for k in range(CHANNELS) if valid[k]]
    if not index:
        return grid
    for k in range(CHANNELS):
        if valid[k]:
            grid[k] = values[k]
            continue
        left = max((j for j in index if j < k), default=None)
        right = min((j for j in index if j > k), default=None)
        if left is not None and right is not None:
            grid[k] = values[left] + (values[right] - values[left]) * (k - left) / (right - left)
        else:
            grid[k] = values[left if left is not None else right]
    return grid


def float_path(exact, present, gate, quality, config):
    """Lane and per-path engine steps in double precision.

    Return a dict with the negated phase slope (turns per channel) and the
    path weight, or None if the path fails gating.
    """
    valid = [bool((present >> k) & 1) and not ((gate >> k) & 1) for k in range(CHANNELS)]
    weights = [quality[k] + 1 if valid[k] else 0 for k in range(CHANNELS)]
    weight_sum = sum(weights)

    # first-path search
    grid = _interpolate(exact, valid)
    magnitudes = numpy.abs(numpy.fft.ifft(grid, POINTS)) ** 2
    threshold = max(magnitudes.max() * config["peak_factor"] / 256,
                    magnitudes.mean() * config["noise_factor"] / 16)
    first = None
    for n in range(POINTS):
        here = magnitudes[n]
        if here > threshold and here >= magnitudes[n - 1] and here >= magnitudes[(n + 1) % POINTS]:
            first = n
            break
    if first is None or weight_sum < config["min_weight"]:
        return None

    # parabolic peak gives the coarse negated slope
    left, middle, right = magnitudes[first - 1], magnitudes[first], magnitudes[(first + 1) % POINTS]
    curvature = 2 * middle - left - right
    offset = 0.5 * (right - left) / curvature if curvature > 0 else 0.0
    coarse = (first + offset) / POINTS

    # unwrap against the coarse slope with the tracked offset
    unwrapped = {}
    tracked = 0.0
    for k in range(CHANNELS):
        if not weights[k]:
            continue
        phase = math.atan2(exact[k].imag, exact[k].real) / (2 * math.pi)
        residual = _wrap(phase + coarse * k - tracked)
        unwrapped[k] = tracked + residual
        tracked += TRACKING_GAIN * weights[k] * residual

    # weighted least-squares slope of the unwrapped residuals
    mean_k = sum(weights[k] * k for k in unwrapped) / weight_sum
    mean_x = sum(weights[k] * unwrapped[k] for k in unwrapped) / weight_sum
    spread = sum(weights[k] * (k - mean_k) ** 2 for k in unwrapped)
    slope = sum(weights[k] * (k - mean_k) * (unwrapped[k] - mean_x) for k in unwrapped) / spread if spread else 0.0

    negated = coarse - slope
    negated = WINDOW_START + (negated - WINDOW_START) % 1.0
    return {"bin": first, "fine_bin": first + offset, "negated_slope": negated, "weight": weight_sum}


def float_distance(procedure):
    """Return (distance in distance units, per-path results) as the packet defines it."""
    config = procedure.config
    results = []
    for path in range(PATHS):
        quality = [(word >> 30) & 3 for word in procedure.words[path]]
        results.append(float_path(procedure.exact[path], procedure.present[path], config["gate"], quality, config))
    used = [result for result in results if result is not None]
    if not used:
        return 0.0, results
    shares = [math.ceil(result["weight"] / 16) for result in used]
    turns = sum(share * result["negated_slope"] for share, result in zip(shares, used)) / sum(shares)
    distance = turns * config["distance_scale"] * METRES_PER_TURN / 150
    distance += sign_extend(config["distance_offset"], 24)
    return min(max(distance, 0.0), 65535.0), results
