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

ACC_SHIFT = 23                      # regression accumulator shift
GAIN_SHIFT = 3                      # tracking gain w / 8
INVERSE_W_STEPS = 13                # 2**21 / W, W in 1 .. 288
SCALE_STEPS = 11                    # G = 2**20 / M2, at most 2**13
RECIPROCAL_STEPS = 13               # 2**34 / den, den in 2**12 .. 2**21
PEAK_STEPS = 7                      # 2**38 / den, den in 2**17 .. 2**21, and R = 2**22 / sum of path weights
DEN_FLOOR = 4096
PEAK_FLOOR = 1 << 17
WINDOW = 7340032                    # 2**23 - 2**20, distance window starts at -1/16 turn
METRE_FACTOR = 8382801              # round(2**23 * 149.896229 / 150)


def path_lanes(lanes):
    """Lane of each path and the groups of paths that share one phase loop."""
    lane_of = [path % lanes for path in range(PATHS)]
    if lanes == 1:
        groups = [[0], [1], [2], [3]]
    else:
        groups = [[0, 1], [2, 3]]
    return lane_of, groups


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

def constants(program, *names):
    values = {"one": 1, "m1": -1, "two_22": 1 << 22, "two_21": 1 << 21}
    program.bind(*names)
    program.straight([const(name, values[name]) for name in names], "constants")


def newton(program, pairs, steps, note):
    """x = x * (2**22 - d * x / 2**product_shift) / 2**21 for each (negated d, x, product_shift).

    Started below 1 / d, the iteration rises to it and never passes it, so
    a fixed step count keeps x bounded for every d, even d = 0.
    """
    body = [Word([op("p_" + x, nd, x, c="two_22", k=shift) for nd, x, shift in pairs], note=note),
            Word([op(x, x, "p_" + x, k=21) for nd, x, shift in pairs], note=note)]
    program.loop(steps, body, note)


# ----------------------------------------------------------------------------
# Sections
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


def division_setup(program, paths):
    """G8, Gd8 and rden of each path from W, S1 and S2; W is kept.

    The regression coefficients are tau_k = w_k Gd_k with the integer ramp
    Gd_k = G (k - q) - Gf centred on the weighted mean channel, so
    den = sum tau_k (k - q) = G M2 - Gf r is exact, and rden = 2**34 / den.
    """
    note = "division setup"
    constants(program, "two_21")
    each = lambda text: [text % path for path in paths]

    # inverse of W, with W = 0 taken as 1
    for path in paths:
        program.bind("Ws%d" % path, "invW%d" % path, "p_invW%d" % path)
    steps = [const("T", 1 << 22)]
    steps += [op("Ws%d" % p, "m1", "W%d" % p, d="T", k=23) for p in paths]
    steps += [op("Ws%d" % p, "one", "one", d="Ws%d" % p, c="W%d" % p) for p in paths]
    steps += [op("Ws%d" % p, "m1", "Ws%d" % p) for p in paths]
    steps += [const("invW%d" % p, 4096) for p in paths]
    program.straight(steps, note)
    newton(program, [("Ws%d" % p, "invW%d" % p, 0) for p in paths], INVERSE_W_STEPS, note)
    program.free(*each("Ws%d"), *each("p_invW%d"))

    # nearest channel q, second moment M2 about q, and r = S1 - q W
    for path in paths:
        program.bind("q%d" % path, "qW%d" % path, "t%d" % path)
    steps = [op("q%d" % p, "S1%d" % p, "invW%d" % p, k=21) for p in paths]
    steps += [op("qW%d" % p, "q%d" % p, "W%d" % p) for p in paths]
    steps += [op("t%d" % p, "m1", "S1%d" % p, d="S1%d" % p) for p in paths]
    steps += [op("S2%d" % p, "q%d" % p, "qW%d" % p, d="t%d" % p, c="S2%d" % p) for p in paths]
    steps += [op("S1%d" % p, "m1", "qW%d" % p, c="S1%d" % p) for p in paths]
    program.straight(steps, note)
    for path in paths:
        program.rename("S1%d" % path, "r%d" % path)
        program.rename("S2%d" % path, "M2%d" % path)
        program.rename("qW%d" % path, "u%d" % path)

    # scale G = 2**20 / M2, at most 2**13
    for path in paths:
        program.bind("G%d" % path, "p_G%d" % path)
    steps = [op("t%d" % p, "m1", "M2%d" % p) for p in paths]
    steps += [const("G%d" % p, 4) for p in paths]
    program.straight(steps, note)
    saved = program.names["two_22"]
    program.names["two_22"] = program.names["two_21"]
    newton_g = [Word([op("p_G%d" % p, "t%d" % p, "G%d" % p, c="two_22") for p in paths], note=note),
                Word([op("G%d" % p, "G%d" % p, "p_G%d" % p, k=20) for p in paths], note=note)]
    program.loop(SCALE_STEPS, newton_g, note)
    program.names["two_22"] = saved
    program.free(*each("p_G%d"), "two_21")

    # ramp start Gd8 = -8 (G q + Gf), increment G8 = 8 G, den = G M2 - Gf r
    steps = [op("t%d" % p, "G%d" % p, "r%d" % p) for p in paths]
    steps += [op("t%d" % p, "t%d" % p, "invW%d" % p, k=21) for p in paths]
    steps += [op("u%d" % p, "G%d" % p, "q%d" % p) for p in paths]
    steps.append(const("T", -8))
    steps += [op("q%d" % p, "T", "u%d" % p, d="t%d" % p) for p in paths]
    steps += [op("u%d" % p, "G%d" % p, "M2%d" % p) for p in paths]
    steps += [op("r%d" % p, "t%d" % p, "r%d" % p) for p in paths]
    steps.append(const("T", 8))
    steps += [op("G%d" % p, "G%d" % p, "T") for p in paths]
    steps += [op("u%d" % p, "m1", "r%d" % p, c="u%d" % p) for p in paths]
    program.straight(steps, note)
    program.free(*each("t%d"), *each("invW%d"), *each("r%d"), *each("M2%d"))
    for path in paths:
        program.rename("q%d" % path, "Gd8%d" % path)
        program.rename("G%d" % path, "G8%d" % path)
        program.rename("u%d" % path, "den%d" % path)

    # a single channel gives den = 0, raised to 2**12; then rden = 2**34 / den
    for path in paths:
        program.bind("rden%d" % path, "p_rden%d" % path)
    steps = [const("T", (1 << 22) - (DEN_FLOOR - 1))]
    steps += [op("rden%d" % p, "m1", "den%d" % p, d="T", k=23) for p in paths]
    steps.append(const("T", DEN_FLOOR))
    steps += [op("den%d" % p, "T", "one", d="rden%d" % p, c="den%d" % p) for p in paths]
    steps += [op("den%d" % p, "m1", "den%d" % p) for p in paths]
    steps += [const("rden%d" % p, 1 << 13) for p in paths]
    program.straight(steps, note)
    newton(program, [("den%d" % p, "rden%d" % p, 13) for p in paths], RECIPROCAL_STEPS, note)
    program.free(*each("den%d"), *each("p_rden%d"))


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
        program.bind("g%d" % p, "om%d" % p, "ng%d" % p)
    steps = [load(lane_of[p], "g%d" % p) for p in paths]
    if first:
        program.bind("NY")
        steps.append(const("NY", 1))
    elif "NY" not in program.names:
        program.bind("NY")
        steps += [const("T", -(1 << 19)), op("NY", "one", "R2", d="T", k=20),
                  const("T", -(1 << 20)), op("R2", "NY", "T", c="R2")]
    steps.append(const("T", 7))
    steps += [op("om%d" % p, "g%d" % p, "W%d" % p, d="T", k=4) for p in paths]
    steps += [op("ng%d" % p, "m1", "g%d" % p) for p in paths]
    for p in paths:
        steps += [op("g%d" % p, "g%d" % p, "NY"), op("NY", "NY", "one", d="ng%d" % p)]
    for p in paths:
        steps += [const("T", 1 << (11 + p)), op("W%d" % p, "ng%d" % p, "W%d" % p, d="T")]
    pair = ["%d" % p for p in paths] + [None]
    name = lambda base, index: "zero" if index is None else base + index
    steps.append(op("S", "one", name("om", pair[0]), d=name("om", pair[1]), c="S"))
    steps.append(op("R1", "m1", name("W", pair[0]), d=name("W", pair[1]), c="R1"))
    for p in paths:
        steps += [const("T", 1 << (5 * p)), op("R2", "om%d" % p, "T", c="R2")]
    for p in defer:
        steps += [const("T", 1 << defer[p]), op("R2", "g%d" % p, "T", c="R2")]
    if not last and not keep:
        steps += [const("T", 1 << 20), op("R2", "NY", "T", c="R2")]
    program.straight(steps, note)
    if not keep:
        program.free("NY")
    for p in paths:
        program.free("W%d" % p, "om%d" % p, "ng%d" % p)
        if p in defer:
            program.free("g%d" % p)
        else:
            program.rename("g%d" % p, "h%d" % p)


def search_tail(program, paths, lane_of, selectors, extra_pairs, steps_count, extra_steps=(), pre_steps=()):
    """Bin and peak words: first-path bin into R1, then ns0 = (n + delta) * 2**16.

    delta = (m1 - m2) / (2 (2 m0 - m1 - m2)) on the values divided by 8. The
    denominator is raised to 2**17 where it is smaller, which covers a flat
    peak and the values of a path that was not found, so delta stays within
    4 bins for every input and within half a bin for a found peak.
    """
    note = "search tail"
    for p in paths:
        program.bind("n%d" % p, "ma%d" % p, "mb%d" % p, "mc%d" % p)
    steps = []
    for p in paths:
        steps += [load(lane_of[p], name % p) for name in ("n%d", "ma%d", "mb%d", "mc%d")]
    steps += list(pre_steps)
    steps += [op(name % p, "one", name % p, k=3) for p in paths for name in ("ma%d", "mb%d", "mc%d")]
    steps.append(op(selectors[paths[0]], selectors[paths[0]], "n%d" % paths[0]))
    steps += list(extra_steps)
    steps += [op("mb%d" % p, "m1", "mb%d" % p, d="mb%d" % p) for p in paths]
    steps += [op("mb%d" % p, "one", "ma%d" % p, d="mc%d" % p, c="mb%d" % p) for p in paths]
    steps += [op("ma%d" % p, "m1", "mc%d" % p, c="ma%d" % p) for p in paths]
    steps.append(const("T", (1 << 22) + PEAK_FLOOR))
    steps += [op("mc%d" % p, "m1", "mb%d" % p, d="T", k=23) for p in paths]
    steps.append(const("T", 1 << 16))
    if len(paths) > 1:
        steps.append(op(selectors[paths[1]], selectors[paths[1]], "n%d" % paths[1], c=selectors[paths[0]]))
    steps += [op("n%d" % p, "n%d" % p, "T") for p in paths]
    steps.append(const("T", PEAK_FLOOR))
    steps += [op("mb%d" % p, "mc%d" % p, "mb%d" % p, d="T", c="mb%d" % p) for p in paths]
    # first-path bin, at most one selector being 1
    steps += [const("T", 1 << 15), op("R1", selectors[paths[-1]], "T", c="R1")]
    program.straight(steps, note)
    for p in paths:
        program.free("mc%d" % p, selectors[p])
    if extra_pairs:
        program.bind("p_R")
    for p in paths:
        program.bind("x%d" % p, "p_x%d" % p)
    program.straight([const("x%d" % p, 1 << 17) for p in paths], note)
    pairs = [("mb%d" % p, "x%d" % p, 17) for p in paths] + list(extra_pairs)
    newton(program, pairs, steps_count, note)
    steps = [op("x%d" % p, "ma%d" % p, "x%d" % p, k=23) for p in paths]
    steps += [op("n%d" % p, "one", "n%d~" % p, d="x%d" % p) for p in paths]
    program.straight(steps, note)
    for p in paths:
        program.free("mb%d" % p, "ma%d" % p, "x%d" % p, "p_x%d" % p)
        program.rename("n%d" % p, "ns0%d" % p)


def phase_loop(program, paths, lane_of):
    """Unwrapping against the coarse slope and the weighted regression, 7 cycles per channel.

    For channel k of path p, with phase f and weight w:
        x    = f + k ns0                         phase less the coarse slope
        e    = wrap(x + nref)                    residual against the tracked offset
        nwe  = round(-w e / 8),  nref += nwe     offset tracking with gain w / 8
        NHm += round(-w Gd8 / 8),  Gd8 += G8     head sum of the coefficients
        acc += round(nwe (Gd8 + NHm) / 2**23)    coefficient times residual
    Later stages run on zero weights in the first passes, so Gd8 starts one
    step early.
    """
    note = "phase loop"
    program.free("one", "m1", "two_22")
    for p in paths:
        program.bind("xv%d" % p, "nw%d" % p, "nwe%d" % p, "nref%d" % p, "NHm%d" % p, "acc%d" % p)
    program.bind("L")
    steps = [const("T", -1)]
    for p in paths:
        steps += [op("nw%d" % p, "zero", "zero"), op("nwe%d" % p, "zero", "zero"),
                  op("nref%d" % p, "zero", "zero"), op("acc%d" % p, "zero", "zero"),
                  op("NHm%d" % p, "T", "G8%d" % p),
                  op("Gd8%d" % p, "T", "G8%d" % p, c="Gd8%d" % p)]
    steps.append(const("T", 1))
    program.straight(steps, note)

    stages = []
    uses = {}
    for slot, p in enumerate(paths):
        base = 3 * slot
        x, nw, nwe = "xv%d" % p, "nw%d" % p, "nwe%d" % p
        nref, nhm, gd8, acc = "nref%d" % p, "NHm%d" % p, "Gd8%d" % p, "acc%d" % p
        lane = lane_of[p]
        stages += [
            (base + 0, load(lane, "L")),
            (base + 1, load(lane, "L")),
            (base + 1, op(x, "T", "ns0%d" % p, c="L")),
            (base + 2, op(nw, "T", "L")),
            (base + 7, op(nwe, nw, x + "~", d=nref + "~", k=GAIN_SHIFT)),
            (base + 7, op(nhm, nw, gd8, c=nhm, k=GAIN_SHIFT)),
            (base + 7, op(gd8, "G8%d" % p, "T", c=gd8)),
            (base + 8, op(nref, nw, x + "~", d=nref + "~", c=nref + "~", k=GAIN_SHIFT)),
            (base + 12, op(acc, nwe, gd8, d=nhm, c=acc, k=ACC_SHIFT)),
        ]
        uses[(base + 1) % 7] = index("T")
        uses[(base + 2) % 7] = const("T", -1)
        uses[(base + 7) % 7] = const("T", 1)
    # T holds the loop index, -1 or 1, each written in the cycle before its use
    for position, field in uses.items():
        stages.append(((position - 1) % 7, field))
    program.pipelined_loop(CHANNELS, 7, stages, note)
    program.free("L")
    for p in paths:
        program.free("xv%d" % p, "nw%d" % p, "nwe%d" % p, "nref%d" % p, "NHm%d" % p, "Gd8%d" % p, "G8%d" % p)
    constants(program, "one", "m1", "two_22")


def path_distance(program, path):
    """v = wrap(NS - WINDOW), NS = ns0 + acc rden / 2**11 being the negated slope."""
    note = "path %d distance" % path
    acc = "acc%d" % path
    program.straight([op(acc, acc, "rden%d" % path, k=34 - ACC_SHIFT, c="ns0%d" % path),
                      const("T", -WINDOW),
                      op(acc, "one", acc + "~", d="T")], note)
    program.free("rden%d" % path, "ns0%d" % path)
    program.rename(acc, "v%d" % path)


def weight_reciprocal(program):
    """Steps for R = 2**22 / S, S = 0 taken as 1, started at 2**22 / 72 or 2**22 / 9."""
    program.bind("R")
    steps = [const("T", 1 << 22), op("R", "m1", "S", d="T", k=23),
             op("S", "one", "one", d="R", c="S"),
             const("T", (1 << 22) - 9), op("R", "one", "S", d="T", k=23),
             const("T", round((1 << 22) / 72) - round((1 << 22) / 9)),
             op("R", "R", "T"),
             op("S", "m1", "S"),
             const("T", round((1 << 22) / 9)),
             op("R", "one", "T", c="R")]
    return steps, [("S", "R", 1)]


def final(program, deferred_paths):
    """Weighted mean of the path distances, clamp, and the four packet slots."""
    note = "combination"
    for p in deferred_paths:
        path_distance(program, p)
    program.bind("om3", "om2", "om1", "om0", "acc", "d", "fpb", "pu", "q", "ge", "nhi")
    steps = [const("T", -(1 << 14)), op("om3", "one", "R2", d="T", k=15),
             const("T", -(1 << 9)), op("om2", "one", "R2", d="T", k=10),
             const("T", -(1 << 4)), op("om1", "one", "R2", d="T", k=5),
             const("T", -(1 << 14)), op("fpb", "one", "R1", d="T", k=15),
             const("T", -32), op("om0", "om1", "T", c="R2"),
             op("om1", "om2", "T", c="om1"),
             op("om2", "om3", "T", c="om2"),
             const("T", -(1 << 15)), op("R1", "fpb", "T", c="R1"),
             const("T", (1 << 22) - (1 << 19)), op("acc", "zero", "zero", c="T"),
             param("d", PARAM_SCALE)]
    steps += [op("om%d" % p, "om%d" % p, "R") for p in range(PATHS)]
    steps += [const("T", -(1 << 10)), op("pu", "one", "R1", d="T", k=11),
              const("T", METRE_FACTOR), op("d", "d", "T", k=23)]
    steps += [op("om%d" % p, "om%d" % p, "v%d" % p, k=23) for p in range(PATHS)]
    steps += [const("T", -(1 << 11)), op("q", "pu", "T", c="R1"),
              op("acc", "one", "om0", d="om1", c="acc"),
              op("om2", "one", "om2", d="om3"),
              const("T", (1 << 22) - 1), op("ge", "one", "q", d="T", k=23),
              op("acc", "one", "om2", c="acc"),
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

    # the group whose tail also computes R, the first one after every gate word is read
    weight_group = 0 if lanes == 4 else len(groups) - 1
    if lanes == 4:
        # every weight first, so that both pairs are ready when the search words come
        weight_sums(program, list(range(PATHS)), lane_of)
        division_setup(program, [0, 1])
        division_setup(program, [2, 3])
        packet_fields()
        search_heads(program, [0, 1], lane_of, True, False, keep=True)
        search_heads(program, [2, 3], lane_of, False, True, {2: 20, 3: 21})

    deferred = []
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
        if number == weight_group:
            steps, pairs = weight_reciprocal(program)
            search_tail(program, paths, lane_of, selectors, pairs, PEAK_STEPS, (), pre + steps)
            program.free("S", "p_R")
        else:
            search_tail(program, paths, lane_of, selectors, (), PEAK_STEPS, (), pre)
        phase_loop(program, paths, lane_of)
        if lanes == 4 and not last:
            deferred += paths
        else:
            for p in paths:
                path_distance(program, p)
    final(program, deferred)
    return program
