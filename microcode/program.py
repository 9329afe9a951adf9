# ============================================================================
# program.py  Engine microcode program source
# ============================================================================

from assembler import (Program, Word, op, load, const, index, param, emit,
                       PARAM_SEQUENCE, PARAM_PRESENT, PARAM_SCALE, PARAM_OFFSET)

CHANNELS = 72
PATHS = 4

# ----------------------------------------------------------------------------
# Fixed-point plan
# ----------------------------------------------------------------------------

ACC_SHIFT = 25                      # regression accumulator shift
GAIN_SHIFT = 3                      # tracking gain w / 8
INVERSE_W_START = 7281              # 2**21 / 288, rounded down
INVERSE_W_STEPS = 3                 # enough for |S1 - q W| <= 899
RAMP_LIMIT = 146                    # g max(D, 146 W) < 2**20 holds the ramp within 2**22
LARGE_D16 = 1 << 18                 # D of 2**22 or more is carried as -D / 16
DEN_FLOOR = 1 << 11
PEAK_BITS = 41                      # 2**41 / peak denominator, normalized to 2**19 .. 2**22
PEAK_STEPS = 5
SLOPE_BITS = 42                     # 2**42 / slope denominator, normalized to 2**20 .. 2**22
SLOPE_STEPS = 4
WEIGHT_STEPS = 7                    # R = 2**22 / sum of path weights
WINDOW = 7340032                    # 2**23 - 2**20, distance window starts at -1/16 turn
METRE_FACTOR = 8382801              # 2**23 x 149.896229 / 150, 0.44 ppm low
HALF = 1 << 22


def path_lanes(lanes):
    """Lane of each path and the groups of paths that share one phase loop."""
    lane_of = [path % lanes for path in range(PATHS)]
    if lanes == 1:
        groups = [[0], [1], [2], [3]]
    else:
        groups = [[0, 1], [2, 3]]
    return lane_of, groups


# ----------------------------------------------------------------------------
# Building blocks
# ----------------------------------------------------------------------------

def constants(program, *names):
    values = {"one": 1, "m1": -1, "two_22": HALF}
    program.bind(*names)
    program.straight([const(name, values[name]) for name in names], "constants")


def parallel(*chains):
    """Interleave chains of levels, level by level, so independent work issues together."""
    entries = []
    for level in range(max((len(chain) for chain in chains), default=0)):
        for chain in chains:
            if level < len(chain):
                entries += chain[level]
    return entries


def below(pairs, threshold):
    """dst = -1 where x < threshold, else 0, for x - threshold in [-2**22, 2**23)."""
    return [const("T", -threshold - HALF)] + [op(dst, "one", x, d="T", k=23) for dst, x in pairs]


def scale_stage(items, high, high_shift, low, low_shift):
    """Three levels: X < low gives X 2**low_shift, low <= X < high gives X 2**high_shift.

    items holds (X, P, f, g) names; P takes the same factor, f and g are
    scratch registers.
    """
    first = below([(f, x) for x, _, f, _ in items], high) + below([(g, x) for x, _, _, g in items], low)
    second = [const("T", 1 - (1 << high_shift))] + [op(f, f, "T") for _, _, f, _ in items]
    second += [const("T", (1 << high_shift) - (1 << low_shift))] + [op(g, g, "T") for _, _, _, g in items]
    third = []
    for x, p, f, g in items:
        third += [op(x, x, f, d=g, c=x), op(p, p, f, d=g, c=p)]
    return [first, second, third]


def reciprocal(items, low, high, bits, steps, intercept_register):
    """Levels for x = 2**bits / X with X in [low, high].

    The start is the tangent of 2**bits / X at the middle of the range,
    which lies below the reciprocal but for one unit of rounding, so each
    Newton step
    x = x (2**22 - X x / 2**(bits - 21)) / 2**21 rises towards it.
    items holds (X, x, p) names; X is negated in place.
    """
    middle = (low + high) / 2
    intercept = int(2 ** (bits + 1) / middle)
    slope = -int(-(2 ** (bits + 23)) // (middle * middle))
    levels = [[const(intercept_register, intercept), const("T", -slope)]
              + [op(x, X, "T", c=intercept_register, k=23) for X, x, _ in items]
              + [op(X, "m1", X) for X, _, _ in items]]
    for _ in range(steps):
        levels.append([op(p, X, x, c="two_22", k=bits - 21) for X, x, p in items])
        levels.append([op(x, x, p, k=21) for X, x, p in items])
    return levels


def newton(program, pairs, steps, note):
    """x = x (2**22 - d x / 2**shift) / 2**21 for each (negated d, x, shift), as a loop."""
    body = [Word([op("p_" + x, nd, x, c="two_22", k=shift) for nd, x, shift in pairs], note=note),
            Word([op(x, x, "p_" + x, k=21) for nd, x, shift in pairs], note=note)]
    program.loop(steps, body, note)


# ----------------------------------------------------------------------------
# Weight sums
# ----------------------------------------------------------------------------

def weight_sums(program, paths, lane_of):
    """W = sum w, S1 = sum w k and S2 = sum w k**2 from the 72 weight words of each path."""
    note = "weight sums"
    program.bind("kx", "kk")
    for path in paths:
        program.bind("W%d" % path, "S1%d" % path, "S2%d" % path, "w%d" % path)
    names = ["kk"] + ["%s%d" % (part, path) for path in paths for part in ("W", "S1", "S2", "w")]
    program.straight([op(name, "zero", "zero") for name in names], note)

    stages = [(0, index("kx")), (1, op("kk", "kx", "kx"))]
    for slot, path in enumerate(paths):
        w = "w%d" % path
        stages += [(slot, load(lane_of[path], w)),
                   (slot + 1, op("S1%d" % path, w, "kx", c="S1%d" % path)),
                   (5 if slot == 0 else slot + 1, op("W%d" % path, w, "one", c="W%d" % path)),
                   (6 if slot < 3 else 7, op("S2%d" % path, w, "kk", c="S2%d" % path))]
    program.pipelined_loop(CHANNELS, 6, stages, note)
    program.free("kx", "kk", *["w%d" % path for path in paths])


# ----------------------------------------------------------------------------
# Division setup
# ----------------------------------------------------------------------------

def division_setup(program, paths):
    """Ramp start Gd8, step nG8 and denominator code dc of each path; W is kept.

    The coefficient of channel k is w[k] c[k] with c[k] = g (W k - S1), whose
    weighted sum is exactly zero. The loop carries 8 c, so the gain w / 8
    applies without a remainder, and the denominator is
    den = sum w[k] c[k] k = g D with D = W S2 - S1**2. D is formed as
    W M2 - r**2 about a channel q near the weighted mean, which keeps every
    operand within 24 bits. g is a power of two that brings g max(D, 146 W)
    to 2**19 .. 2**20, or 1 when D reaches 2**22. dc holds max(den, 2**11),
    or -D / 16 when D reaches 2**22.
    """
    note = "division setup"
    each = lambda *names: [name % path for path in paths for name in names]

    # q from an approximate inverse of W, W = 0 taken as 1
    program.bind(*each("Ws%d", "invW%d", "p_invW%d"))
    steps = [const("T", HALF)]
    steps += [op("Ws%d" % p, "m1", "W%d" % p, d="T", k=23) for p in paths]
    steps += [op("Ws%d" % p, "one", "one", d="Ws%d" % p, c="W%d" % p) for p in paths]
    steps += [op("Ws%d" % p, "m1", "Ws%d" % p) for p in paths]
    steps += [const("invW%d" % p, INVERSE_W_START) for p in paths]
    program.straight(steps, note)
    newton(program, [("Ws%d" % p, "invW%d" % p, 0) for p in paths], INVERSE_W_STEPS, note)
    program.free(*each("Ws%d", "p_invW%d"))

    # r = S1 - q W and M2 = S2 - 2 q S1 + q**2 W, so that D = W M2 - r**2
    program.bind(*each("q%d", "qW%d", "t%d", "nSW8%d"))
    steps = [op("q%d" % p, "S1%d" % p, "invW%d" % p, k=21) for p in paths]
    steps += [op("t%d" % p, "m1", "S1%d" % p, d="S1%d" % p) for p in paths]
    steps.append(const("T", -8))
    steps += [op("nSW8%d" % p, "T", "S1%d" % p, d="W%d" % p) for p in paths]
    steps += [op("qW%d" % p, "q%d" % p, "W%d" % p) for p in paths]
    steps += [op("S2%d" % p, "q%d" % p, "qW%d" % p, d="t%d" % p, c="S2%d" % p) for p in paths]
    steps += [op("S1%d" % p, "m1", "qW%d" % p, c="S1%d" % p) for p in paths]
    program.straight(steps, note)
    program.free(*each("invW%d", "q%d"))

    # t = D / 16, S1 = the large flag, qW = D exactly where it is below 2**22
    steps = [op("qW%d" % p, "m1", "S1%d" % p) for p in paths]
    steps += [op("t%d" % p, "S1%d" % p, "qW%d" % p, k=4) for p in paths]
    steps += [op("qW%d" % p, "S1%d" % p, "qW%d" % p) for p in paths]
    steps += [op("t%d" % p, "W%d" % p, "S2%d" % p, c="t%d" % p, k=4) for p in paths]
    steps += below([("S1%d" % p, "t%d" % p) for p in paths], LARGE_D16)
    steps += [op("S1%d" % p, "m1", "one", d="S1%d" % p) for p in paths]
    steps += [op("S2%d" % p, "S1%d" % p, "S2%d" % p, c="S2%d" % p) for p in paths]
    steps += [op("qW%d" % p, "W%d" % p, "S2%d" % p, c="qW%d" % p) for p in paths]
    program.straight(steps, note)
    program.free(*each("S2%d"))
    for path in paths:
        program.rename("S1%d" % path, "big%d" % path)
        program.rename("t%d" % path, "D16%d" % path)
        program.rename("qW%d" % path, "Dx%d" % path)

    # Z = max(D, 146 W) and the ramp scale g
    program.bind(*each("Z%d", "g%d", "f%d"))
    steps = [const("T", -RAMP_LIMIT)]
    steps += [op("Z%d" % p, "W%d" % p, "T") for p in paths]
    steps += [op("Z%d" % p, "one", "Dx%d" % p, d="Z%d" % p) for p in paths]
    steps.append(const("T", -HALF))
    steps += [op("f%d" % p, "one", "Z%d" % p, d="T", k=23) for p in paths]
    steps += [op("Z%d" % p, "f%d" % p, "Z%d" % p, c="Dx%d" % p) for p in paths]
    steps += [const("g%d" % p, 1) for p in paths]
    program.straight(steps, note)
    for high, shift in ((1 << 12, 8), (1 << 16, 4), (1 << 18, 2), (1 << 19, 1)):
        items = [("Z%d" % p, "g%d" % p, "f%d" % p) for p in paths]
        steps = below([(f, z) for z, _, f in items], high)
        steps += [const("T", 1 - (1 << shift))] + [op(f, f, "T") for _, _, f in items]
        for z, g, f in items:
            steps += [op(z, z, "one", d=f), op(g, g, "one", d=f)]
        program.straight(steps, note)
    program.free(*each("Z%d"))

    # g = 1 for a large D, den, its floor, the code and the ramp
    program.bind(*each("nG8%d"))
    steps = [op("g%d" % p, "big%d" % p, "g%d" % p, d="m1", c="g%d" % p) for p in paths]
    steps += [op("Dx%d" % p, "g%d" % p, "Dx%d" % p) for p in paths]
    steps.append(const("T", -8))
    steps += [op("nG8%d" % p, "g%d" % p, "T") for p in paths]
    steps += below([("f%d" % p, "Dx%d" % p) for p in paths], DEN_FLOOR)
    steps.append(const("T", -DEN_FLOOR))
    steps += [op("Dx%d" % p, "f%d" % p, "Dx%d" % p, d="T", c="Dx%d" % p) for p in paths]
    steps += [op("Dx%d" % p, "big%d" % p, "Dx%d" % p, d="D16%d" % p, c="Dx%d" % p) for p in paths]
    steps += [op("nG8%d" % p, "nG8%d" % p, "W%d" % p) for p in paths]
    steps += [op("nSW8%d" % p, "g%d" % p, "nSW8%d" % p) for p in paths]
    program.straight(steps, note)
    program.free(*each("g%d", "f%d", "big%d", "D16%d"))
    for path in paths:
        program.rename("Dx%d" % path, "dc%d" % path)
        program.rename("nSW8%d" % path, "Gd8%d" % path)


# ----------------------------------------------------------------------------
# Search words
# ----------------------------------------------------------------------------

def search_heads(program, paths, lane_of, first, last, defer=None, keep=False):
    """Gate words of the listed paths into the packed fields.

    R1 = fpb * 2**15 + path_used * 2**11 + quality and R2 holds the path
    weight om = g ceil(W / 16) in bits 5p .. 5p+4; S sums the om. NY, the
    product of (1 - g) over lower paths, stays in a register for the next
    call when keep is set and otherwise waits in R2 bit 20. h = g NY selects
    the first-path bin; when the bin words are read after a phase loop, h
    waits in R2 bit defer[p] instead.
    """
    note = "search heads"
    defer = defer or {}
    for p in paths:
        program.bind("g%d" % p, "om%d" % p, "y%d" % p)
    levels = [[load(lane_of[p], "g%d" % p) for p in paths], [], [], [], []]
    if first:
        program.bind("NY")
        levels[0].append(const("NY", 1))
    elif "NY" not in program.names:
        program.bind("NY")
        levels[0] += [const("T", -(1 << 19)), op("NY", "one", "R2", d="T", k=20)]
        levels[1] += [const("T", -(1 << 20)), op("R2", "NY", "T", c="R2")]

    # om, 1 - g and the quality and path_used terms
    levels[1].append(const("T", 7))
    levels[1] += [op("om%d" % p, "g%d" % p, "W%d" % p, d="T", k=4) for p in paths]
    levels[1] += [op("y%d" % p, "m1", "g%d" % p, c="one") for p in paths]
    for p in paths:
        levels[1] += [const("T", 1 << (11 + p)), op("W%d" % p, "g%d" % p, "W%d" % p, d="T")]

    # selectors, the running product and the packed sums
    for number, p in enumerate(paths):
        levels[2 + number] += [op("g%d" % p, "g%d" % p, "NY"), op("NY", "NY", "y%d" % p)]
    low, high = paths[0], paths[-1]
    if len(paths) > 1:
        levels[2] += [op("S", "one", "om%d" % low, d="om%d" % high, c="S"),
                      op("R1", "one", "W%d" % low, d="W%d" % high, c="R1"),
                      const("T", 1 << (5 * (high - low))), op("om%d" % high, "om%d" % high, "T", c="om%d" % low)]
    else:
        levels[2] += [op("S", "one", "om%d" % low, c="S"), op("R1", "one", "W%d" % low, c="R1")]
    levels[3] += [const("T", 1 << (5 * low)), op("R2", "om%d" % high, "T", c="R2")]
    for p in defer:
        levels[4] += [const("T", 1 << defer[p]), op("R2", "g%d" % p, "T", c="R2")]
    if not last and not keep:
        levels[4] += [const("T", 1 << 20), op("R2", "NY", "T", c="R2")]
    program.straight(parallel(levels), note)
    if not keep:
        program.free("NY")
    for p in paths:
        program.free("W%d" % p, "om%d" % p, "y%d" % p)
        if p in defer:
            program.free("g%d" % p)
        else:
            program.rename("g%d" % p, "h%d" % p)


def search_tail(program, paths, lane_of, selectors, pre_steps=()):
    """Bin and peak words: first-path bin into R1, then ns0 = (n + delta) * 2**16.

    With rise = max((m[n] - m[n-1]) / 4, 1) and fall = max((m[n] - m[n+1]) / 4, 1),
    delta = (rise - fall) / (2 (rise + fall)) is the parabolic offset towards
    the larger neighbour. The floors keep delta within half a bin for every
    input and act on a found peak, whose rise and fall are not negative, only
    where a side is flat. rise + fall is normalized to 2**19 .. 2**22 by two
    three-way scale stages before its reciprocal.
    """
    note = "search tail"
    each = lambda *names: [name % path for path in paths for name in names]
    program.bind(*each("n%d", "ma%d", "mb%d", "mc%d", "fv%d"))

    # loads, with the first scaling of each path behind its words
    level1 = list(pre_steps)
    for p in paths:
        level1 += [load(lane_of[p], name % p) for name in ("n%d", "ma%d", "mb%d", "mc%d")]
        level1 += [op("ma%d" % p, "m1", "ma%d" % p, k=2), op("mc%d" % p, "m1", "mc%d" % p, k=2),
                   op("mb%d" % p, "one", "mb%d" % p, k=2)]
    level2 = [op("ma%d" % p, "one", "mb%d" % p, d="ma%d" % p) for p in paths]
    level2 += [op("mc%d" % p, "m1", "mb%d" % p, d="mc%d" % p) for p in paths]
    # ma = rise, mc = -fall, both before their floors
    level3 = [const("T", -1 - HALF)] + [op("mb%d" % p, "one", "ma%d" % p, d="T", k=23) for p in paths]
    level3 += [const("T", 1 + HALF)] + [op("fv%d" % p, "m1", "mc%d" % p, d="T", k=23) for p in paths]
    level3.append(op(selectors[paths[0]], selectors[paths[0]], "n%d" % paths[0]))
    level4 = [op("ma%d" % p, "mb%d" % p, "ma%d" % p, d="m1", c="ma%d" % p) for p in paths]
    level4 += [op("mc%d" % p, "fv%d" % p, "mc%d" % p, d="one", c="mc%d" % p) for p in paths]
    if len(paths) > 1:
        level4.append(op(selectors[paths[1]], selectors[paths[1]], "n%d" % paths[1], c=selectors[paths[0]]))
    # num = rise - fall, X = rise + fall in 2 .. 2**22, first-path bin into R1
    level5 = [op("mb%d" % p, "one", "ma%d" % p, d="mc%d" % p) for p in paths]
    level5 += [op("fv%d" % p, "m1", "mc%d" % p, c="ma%d" % p) for p in paths]
    level5 += [const("ma%d" % p, 1) for p in paths]
    level5 += [const("T", 1 << 15), op("R1", selectors[paths[-1]], "T", c="R1")]
    level5 += [const("T", 1 << 16)] + [op("n%d" % p, "n%d" % p, "T") for p in paths]
    program.straight(level1 + level2 + level3 + level4 + level5, note)
    for p in paths:
        program.free(selectors[p])
        program.rename("mb%d" % p, "num%d" % p)
        program.rename("fv%d" % p, "X%d" % p)
        program.rename("ma%d" % p, "P%d" % p)
        program.rename("mc%d" % p, "f%d" % p)
    program.bind(*each("h%d"))

    # X normalized to 2**19 .. 2**22 with the factor P
    items = [("X%d" % p, "P%d" % p, "f%d" % p, "h%d" % p) for p in paths]
    levels = scale_stage(items, 1 << 15, 7, 1 << 8, 14) + scale_stage(items, 1 << 20, 2, 1 << 17, 5)
    program.straight(parallel(levels), note)
    program.free(*each("f%d", "h%d"))

    # 2**41 / X, then ns0 = n 2**16 + num P 2**41 / X / 2**26
    program.bind(*each("x%d"), "K")
    levels = reciprocal([("X%d" % p, "x%d" % p, "p%d" % p) for p in paths], 1 << 19, 1 << 22,
                        PEAK_BITS, PEAK_STEPS, "K")
    levels[0] += [op("num%d" % p, "num%d" % p, "P%d" % p) for p in paths]
    levels.append([op("n%d" % p, "num%d" % p, "x%d" % p, c="n%d~" % p, k=PEAK_BITS - 15) for p in paths])
    program.straight(levels[0], note)
    program.free(*each("P%d"), "K")
    program.bind(*each("p%d"))
    program.straight(parallel(levels[1:]), note)
    program.free(*each("x%d", "p%d", "X%d", "num%d"))
    for p in paths:
        program.rename("n%d" % p, "ns0%d" % p)


# ----------------------------------------------------------------------------
# Phase loop
# ----------------------------------------------------------------------------

def phase_loop(program, paths, lane_of):
    """Unwrapping against the coarse slope and the weighted regression, 6 cycles per channel.

    For channel k of path p, with phase f and weight w:
        x    = f + k ns0                         phase less the coarse slope
        e    = wrap(x + nref)                    residual against the tracked offset
        nwe  = round(-w e / 8),  nref += nwe     offset tracking with gain w / 8
        NHm += round(-w Gd8 / 8),  Gd8 -= nG8    head sum of the coefficients
        acc += round(nwe (Gd8 + NHm) / 2**25)    coefficient times residual
    Later stages run on zero weights in the first passes, so Gd8 starts one
    step early.
    """
    note = "phase loop"
    program.mark("coarse slope", *["ns0%d" % p for p in paths])
    program.free("one", "m1", "two_22")
    for p in paths:
        program.bind("xv%d" % p, "nw%d" % p, "nwe%d" % p, "nref%d" % p, "NHm%d" % p, "acc%d" % p)
    program.bind("L")
    steps = []
    for p in paths:
        steps += [op("nw%d" % p, "zero", "zero"), op("nwe%d" % p, "zero", "zero"),
                  op("nref%d" % p, "zero", "zero"), op("acc%d" % p, "zero", "zero"),
                  op("NHm%d" % p, "zero", "zero", c="nG8%d" % p)]
    steps.append(const("T", 0))
    program.straight(steps, note)

    # The weight is loaded into nwe, whose previous value the accumulation
    # reads in the same cycle; the load is the younger write, and the
    # negation takes it in the next cycle.
    stages = []
    for slot, p in enumerate(paths):
        base = 3 * slot
        x, nw, nwe = "xv%d" % p, "nw%d" % p, "nwe%d" % p
        nref, nhm, gd8, acc = "nref%d" % p, "NHm%d" % p, "Gd8%d" % p, "acc%d" % p
        lane = lane_of[p]
        stages += [
            (base + 0, load(lane, "L")),
            (base + 1, load(lane, nwe)),
            (base + 2, op(nw, "T", nwe)),
            (base + 3, op(x, "T", "ns0%d~" % p, c="L")),
            (base + 7, op(nhm, nw, gd8, c=nhm, k=GAIN_SHIFT)),
            (base + 7, op(gd8, "T", "nG8%d" % p, c=gd8)),
            (base + 8, op(nwe, nw, x + "~", d=nref + "~", k=GAIN_SHIFT)),
            (base + 8, op(nref, nw, x + "~", d=nref + "~", c=nref + "~", k=GAIN_SHIFT)),
            (base + 13, op(acc, nwe, gd8, d=nhm, c=acc, k=ACC_SHIFT)),
        ]
    # T holds -1 or the loop index; the -1 writes belong to the second stage
    # so that the drain passes, which step the ramp, keep them.
    stages += [(6, const("T", -1)), (2, index("T")), (9, const("T", -1)), (5, index("T"))]
    program.pipelined_loop(CHANNELS, 6, stages, note)
    program.free("L")
    for p in paths:
        program.free("xv%d" % p, "nw%d" % p, "nwe%d" % p, "nref%d" % p, "NHm%d" % p, "Gd8%d" % p, "nG8%d" % p)
    constants(program, "one", "m1", "two_22")


# ----------------------------------------------------------------------------
# Distances
# ----------------------------------------------------------------------------

def path_distances(program, paths, side=None):
    """v = wrap(NS - WINDOW) with NS = ns0 + acc 2**25 / den, the negated slope.

    den is |dc|, or 16 |dc| for a negative code. It is normalized to
    2**20 .. 2**22 with the factor 2**e, P = 2**e 16**(1 - large) and
    NS = ns0 + round(round(acc P / 8) 2**42 / X / 2**18). side, when
    given, returns levels of other work that run beside the reciprocal.
    """
    note = "path distances"
    each = lambda *names: [name % path for path in paths for name in names]
    program.bind(*each("P%d", "f%d", "h%d"))
    steps = below([("f%d" % p, "dc%d" % p) for p in paths], 0)
    steps += [const("P%d" % p, 16) for p in paths]
    steps.append(const("T", 15))
    steps += [op("dc%d" % p, "f%d" % p, "dc%d" % p, d="dc%d" % p, c="dc%d" % p) for p in paths]
    steps += [op("P%d" % p, "f%d" % p, "T", c="P%d" % p) for p in paths]
    program.straight(steps, note)
    items = [("dc%d" % p, "P%d" % p, "f%d" % p, "h%d" % p) for p in paths]
    levels = scale_stage(items, 1 << 18, 4, 1 << 15, 7) + scale_stage(items, 1 << 20, 2, 1 << 19, 3)
    levels.append([op("acc%d" % p, "acc%d" % p, "P%d" % p, k=3) for p in paths])
    program.straight(parallel(levels), note)
    program.free(*each("P%d", "f%d", "h%d"))

    program.bind(*each("x%d", "p%d"), "K")
    levels = reciprocal([("dc%d" % p, "x%d" % p, "p%d" % p) for p in paths], 1 << 20, 1 << 22,
                        SLOPE_BITS, SLOPE_STEPS, "K")
    levels.append([op("acc%d" % p, "acc%d" % p, "x%d" % p, c="ns0%d~" % p, k=SLOPE_BITS - ACC_SHIFT + 1)
                   for p in paths])
    levels.append([const("T", -WINDOW)] + [op("acc%d" % p, "one", "acc%d~" % p, d="T") for p in paths])
    program.straight(parallel(levels, side(program) if side else []), note)
    program.free(*each("x%d", "p%d", "dc%d", "ns0%d"), "K")
    for p in paths:
        program.rename("acc%d" % p, "v%d" % p)


def weight_reciprocal(program):
    """Levels for R = 2**22 / S, S = 0 taken as 1, started at 2**22 / 72 or 2**22 / 9."""
    program.bind("R", "p_R")
    levels = [[const("T", 1 << 22), op("R", "m1", "S", d="T", k=23)],
              [op("S", "one", "one", d="R", c="S")],
              [const("T", (1 << 22) - 9), op("R", "one", "S", d="T", k=23)],
              [const("T", round((1 << 22) / 72) - round((1 << 22) / 9)), op("R", "R", "T"), op("S", "m1", "S")],
              [const("T", round((1 << 22) / 9)), op("R", "one", "T", c="R")]]
    for _ in range(WEIGHT_STEPS):
        levels.append([op("p_R", "S", "R", c="two_22", k=1)])
        levels.append([op("R", "R", "p_R", k=21)])
    return levels


# ----------------------------------------------------------------------------
# Combination
# ----------------------------------------------------------------------------

def final(program):
    """Weighted mean of the path distances, clamp, and the four packet slots."""
    note = "combination"

    program.free("S", "p_R")
    program.bind("om3", "om2", "om1", "om0")
    steps = [const("T", -(1 << 14)), op("om3", "one", "R2", d="T", k=15),
             const("T", -(1 << 9)), op("om2", "one", "R2", d="T", k=10),
             const("T", -(1 << 4)), op("om1", "one", "R2", d="T", k=5),
             const("T", -32), op("om0", "om1", "T", c="R2"),
             op("om1", "om2", "T", c="om1"),
             op("om2", "om3", "T", c="om2")]
    program.straight(steps, note)

    program.bind("acc", "d", "fpb", "pu", "q", "ge", "nhi")
    steps = [const("T", -(1 << 14)), op("fpb", "one", "R1", d="T", k=15),
             const("T", -(1 << 15)), op("R1", "fpb", "T", c="R1"),
             const("T", (1 << 22) - (1 << 19)), op("acc", "zero", "zero", c="T"),
             param("d", PARAM_SCALE)]
    steps += [op("om%d" % p, "om%d" % p, "R") for p in range(PATHS)]
    steps += [const("T", -(1 << 10)), op("pu", "one", "R1", d="T", k=11)]
    steps += [op("om%d" % p, "om%d" % p, "v%d" % p, k=23) for p in range(PATHS)]
    steps += [const("T", -(1 << 11)), op("q", "pu", "T", c="R1"),
              op("acc", "one", "om0", d="om1", c="acc"),
              op("om2", "one", "om2", d="om3"),
              const("T", (1 << 22) - 1), op("ge", "one", "q", d="T", k=23),
              op("acc", "one", "om2", c="acc"),
              const("T", METRE_FACTOR), op("acc", "acc", "T", k=23),
              param("T", PARAM_OFFSET),
              op("d", "acc", "d", c="T", k=23),
              param("nhi", PARAM_SEQUENCE), const("T", 256), op("fpb", "fpb", "T", c="nhi"),
              param("nhi", PARAM_PRESENT), op("nhi", "nhi", "T"),
              const("T", 4096), op("pu", "pu", "T", c="nhi"),
              # clamp to 0 .. 65535, and 0 when no path passed
              const("T", 1 << 22), op("om0", "one", "d", d="T", k=23),
              const("T", (1 << 22) - 65535), op("om1", "m1", "d", d="T", k=23),
              op("om0", "om0", "d"),
              const("T", -65535), op("d", "om1", "d", d="T", c="om0"),
              op("d", "ge", "d"),
              emit(0, "d"), emit(1, "q"), emit(2, "fpb"), emit(3, "pu")]
    program.straight(steps, note)
    program.end()


# ----------------------------------------------------------------------------
# Whole program
# ----------------------------------------------------------------------------

def build(lanes):
    program = Program(lanes)
    lane_of, groups = path_lanes(lanes)
    program.bind("T")
    constants(program, "one", "m1", "two_22")

    def packet_fields():
        program.bind("R1", "R2", "S")
        program.straight([op("R1", "zero", "zero"), op("R2", "zero", "zero"), op("S", "zero", "zero")],
                         "packet fields")

    if lanes == 4:
        # every weight first, so that both pairs are ready when the search words come
        weight_sums(program, list(range(PATHS)), lane_of)
        division_setup(program, [0, 1])
        division_setup(program, [2, 3])
        packet_fields()
        search_heads(program, [0, 1], lane_of, True, False, keep=True)
        search_heads(program, [2, 3], lane_of, False, True, {2: 20, 3: 21})

    for number, paths in enumerate(groups):
        first = number == 0
        last = number == len(groups) - 1
        if lanes != 4:
            weight_sums(program, paths, lane_of)
            division_setup(program, paths)
            if first:
                packet_fields()
            search_heads(program, paths, lane_of, first, last)
        selectors = {p: "h%d" % p for p in paths}
        pre = []
        if lanes == 4 and last:
            # selectors of paths 2 and 3 come back from R2 bits 20 and 21
            program.bind("h2", "h3")
            pre = [const("T", -(1 << 19)), op("h2", "one", "R2", d="T", k=20),
                   const("T", -1), op("h3", "one", "h2", d="T", k=1),
                   const("T", -(1 << 20)), op("R2", "h2", "T", c="R2"),
                   const("T", -2), op("h2", "h3", "T", c="h2")]
        search_tail(program, paths, lane_of, selectors, pre)
        phase_loop(program, paths, lane_of)
        if lanes != 4 and not last:
            path_distances(program, paths)
        elif lanes != 4:
            path_distances(program, paths, weight_reciprocal)
    if lanes == 4:
        path_distances(program, list(range(PATHS)), weight_reciprocal)
    final(program)
    return program
