# ============================================================================
# floatref.py  Double-precision distance estimate of a procedure
# ============================================================================

import math

import numpy

from records import sign_extend

CHANNELS = 72
POINTS = 256
PATHS = 4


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
    """Float lane and per-path engine steps; return a dict or None if the path fails gating."""
    valid = [bool((present >> k) & 1) and not ((gate >> k) & 1) for k in range(CHANNELS)]
    weights = [quality[k] + 1 if valid[k] else 0 for k in range(CHANNELS)]
    weight_sum = sum(weights)

    grid = _interpolate(exact, valid)
    bins = numpy.fft.ifft(grid, POINTS)
    magnitudes = numpy.abs(bins) ** 2
    peak = magnitudes.max()
    noise = magnitudes.mean()
    threshold = max(peak * config["peak_factor"] / 256, noise * config["noise_factor"] / 16)
    first = None
    for n in range(POINTS):
        here = magnitudes[n]
        if here > threshold and here >= magnitudes[n - 1] and here >= magnitudes[(n + 1) % POINTS]:
            first = n
            break
    if first is None or weight_sum < config["min_weight"]:
        return None

    # parabolic peak and coarse slope in turns per channel
    left, middle, right = magnitudes[first - 1], magnitudes[first], magnitudes[(first + 1) % POINTS]
    curvature = left - 2 * middle + right
    offset = 0.5 * (left - right) / curvature if curvature != 0 else 0.0
    coarse = -(first + offset) / POINTS

    # unwrap against the coarse slope, then weighted least squares
    used = [k for k in range(CHANNELS) if weights[k]]
    phases = {k: math.atan2(exact[k].imag, exact[k].real) / (2 * math.pi) for k in used}
    residual = {k: _wrap(phases[k] - coarse * k) for k in used}
    angle = sum(weights[k] * complex(math.cos(2 * math.pi * residual[k]), math.sin(2 * math.pi * residual[k]))
                for k in used)
    intercept = math.atan2(angle.imag, angle.real) / (2 * math.pi)
    error = {k: _wrap(residual[k] - intercept) for k in used}
    total = sum(weights[k] for k in used)
    mean_k = sum(weights[k] * k for k in used) / total
    mean_e = sum(weights[k] * error[k] for k in used) / total
    spread = sum(weights[k] * (k - mean_k) ** 2 for k in used)
    correction = sum(weights[k] * (k - mean_k) * (error[k] - mean_e) for k in used) / spread if spread else 0.0
    slope = coarse + correction
    return {"bin": first, "fine_bin": first + offset, "slope": slope, "weight": weight_sum}


def float_distance(procedure):
    """Return (distance in distance units or None, list of per-path results)."""
    config = procedure.config
    results = []
    for path in range(PATHS):
        quality = [(word >> 30) & 3 for word in procedure.words[path]]
        results.append(float_path(procedure.exact[path], procedure.present[path], config["gate"], quality, config))
    used = [result for result in results if result is not None]
    if not used:
        return None, results
    weight = sum(result["weight"] for result in used)
    slope = sum(result["weight"] * result["slope"] for result in used) / weight
    distance = -slope * config["distance_scale"] + sign_extend(config["distance_offset"], 24)
    return distance, results
