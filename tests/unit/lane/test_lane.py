#!/usr/bin/env python3
# ============================================================================
# test_lane.py  Lane unit test against the lane model
# ============================================================================

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl"
sys.path.insert(0, str(ROOT / "model"))

import engine  # noqa: E402
import lane  # noqa: E402
from records import bank_word, to_unsigned  # noqa: E402

DEFAULT_BUILD = Path(os.environ.get("PDE_BUILD", "/var/cache/pde-build/lane")) / "unit"
PDK_SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
THREADS = "4"
CHANNELS = lane.CHANNELS

def sources(rtl):
    return [
        rtl / "pde_clock_gate.sv",
        rtl / "pde_sram.sv",
        rtl / "pde_twiddle_rom.sv",
        rtl / "pde_recip_rom.sv",
        rtl / "pde_cordic.sv",
        rtl / "pde_lane_fill.sv",
        rtl / "pde_fft.sv",
        rtl / "pde_search.sv",
        rtl / "pde_lane_phase.sv",
        rtl / "pde_lane_stream.sv",
        rtl / "pde_lane.sv",
        ROOT / "tests" / "models" / "sg13g2_slgcp_1.v",
        PDK_SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        PDK_SRAM / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        HERE / "tb_lane.sv",
    ]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

class Path_:
    def __init__(self, products, quality, present, gate):
        self.products = products
        self.quality = quality
        self.present = present
        self.gate = gate

    def words(self):
        return [bank_word(i, q, self.quality[k]) for k, (i, q) in enumerate(self.products)]


def random_products(rng, scale=16383):
    return [(rng.randint(-scale - 1, scale), rng.randint(-scale - 1, scale)) for _ in range(CHANNELS)]


def tone_products(rng, magnitude, delay):
    import math
    products = []
    for k in range(CHANNELS):
        angle = -2 * math.pi * k * delay / 256 + rng.uniform(-0.05, 0.05)
        products.append((int(round(magnitude * math.cos(angle))), int(round(magnitude * math.sin(angle)))))
    return products


def mask(flags):
    return sum(1 << k for k, flag in enumerate(flags) if flag)


# With fewer lanes path j + 1 starts 2,242 cycles after path j and ends its
# transform 2,139 cycles after its start; the weights of path 0 are offered
# from cycle 153.
PATH_PERIOD = 2242
TRANSFORM_END = 2139


def make_cases(seed, count, lanes):
    rng = random.Random(seed)
    every = (1 << CHANNELS) - 1
    quality = lambda: [rng.randint(0, 3) for _ in range(CHANNELS)]  # noqa: E731
    cases = []

    def add(name, products, present, gate, factors=(64, 64), min_weight=16, ready=100, reset_at=0, runs=1,
            hold=(0, 0)):
        # The other three paths are random, so that lanes with several paths
        # see a different path after the named one.
        paths = [Path_(products, quality(), present, gate)]
        for _ in range(3):
            paths.append(Path_(random_products(rng), quality(),
                               mask(rng.random() < 0.8 for _ in range(CHANNELS)), 0))
        cases.append({
            "name": name,
            "paths": paths,
            "gate": gate,
            "peak_factor": factors[0],
            "noise_factor": factors[1],
            "min_weight": min_weight,
            "slot": rng.randint(0, 1),
            "ready": ready,
            "seed": rng.randint(1, 2 ** 31),
            "reset_at": reset_at,
            "runs": runs,
            "hold": hold,
        })

    add("all valid", random_products(rng), every, 0)
    add("none present", random_products(rng), 0, 0)
    add("all gated", random_products(rng), every, every)
    add("one channel", random_products(rng), 1 << 37, 0)
    add("ends only", random_products(rng), 1 | (1 << 71), 0)
    add("edge gaps", random_products(rng), every & ~0xff & ~(0xff << 64), 0)
    add("full scale", [(-16384, -16384)] * CHANNELS, every, 0)
    add("full scale mixed", [(rng.choice((-16384, 16383)), rng.choice((-16384, 16383))) for _ in range(CHANNELS)],
        every, 0)
    add("single path tone", tone_products(rng, 12000, 9.3), every, 0, factors=(128, 32))
    add("two path tone", [tuple(a + b for a, b in zip(p, q)) for p, q in
                          zip(tone_products(rng, 6000, 20.0), tone_products(rng, 9000, 31.5))],
        every, mask(rng.random() < 0.1 for _ in range(CHANNELS)), factors=(96, 48))
    add("no path found", [(0, 0)] * CHANNELS, every, 0, factors=(255, 255))
    add("weight below minimum", random_products(rng), 0x7, 0, min_weight=1023)
    add("reset in the fill", random_products(rng), every, 0, reset_at=rng.randint(1, 300))
    add("reset in the transform", random_products(rng), every, 0, reset_at=rng.randint(300, 2100), ready=60)
    add("reset in the stream", random_products(rng), every, 0, reset_at=rng.randint(2100, 2700), ready=15)
    add("two procedures", random_products(rng), every, mask(rng.random() < 0.2 for _ in range(CHANNELS)),
        runs=2, ready=60)

    # The engine holds the stream from the weights of path 0 until after the
    # transform of the next path, so that the next search start waits for the
    # search words of path 0; or until the next fill, so that the fill's
    # fixed decisions meet waiting weight reads.
    after_next = PATH_PERIOD + TRANSFORM_END + 120
    add("hold across the next transform", random_products(rng), every, 0, hold=(200, after_next))
    add("hold into the next fill", random_products(rng), every, 0, hold=(200, PATH_PERIOD + 60))
    add("reset in the pending wait", random_products(rng), every, 0, hold=(200, after_next),
        reset_at=after_next - 60)
    if lanes == 1:
        add("hold across the last transform", random_products(rng), every, 0,
            hold=(2 * PATH_PERIOD + 560, 3 * PATH_PERIOD + TRANSFORM_END + 120))
    add("slow engine 2 %", random_products(rng), every, mask(rng.random() < 0.1 for _ in range(CHANNELS)), ready=2)
    add("slow engine 5 %", random_products(rng), mask(rng.random() < 0.7 for _ in range(CHANNELS)), 0, ready=5,
        runs=2)
    while len(cases) < count:
        present = mask(rng.random() < rng.choice((0.3, 0.7, 0.95)) for _ in range(CHANNELS))
        gate = mask(rng.random() < rng.choice((0.0, 0.1, 0.4)) for _ in range(CHANNELS))
        hold_start = rng.randint(100, PATH_PERIOD * 4 // lanes)
        add(f"random {len(cases)}", random_products(rng, rng.choice((16383, 4000, 300))), present, gate,
            factors=(rng.randint(0, 255), rng.randint(0, 255)), min_weight=rng.randint(0, 300),
            ready=rng.choice((100, 100, 60, 15)), reset_at=rng.choice((0, 0, 0, rng.randint(1, 2800))),
            runs=rng.choice((1, 1, 2)),
            hold=rng.choice(((0, 0), (0, 0), (hold_start, hold_start + rng.randint(200, 3000)))))
    return cases[:count]


def write_case(case, file_name):
    memory = [0] * 1024
    for number, path in enumerate(case["paths"]):
        memory[128 * number:128 * number + CHANNELS] = path.words()
        for n in range(3):
            memory[128 * number + 72 + n] = (path.present >> (32 * n)) & 0xFFFFFFFF
    for n in range(3):
        memory[512 + n] = (case["gate"] >> (32 * n)) & 0xFFFFFFFF
    memory[515] = case["peak_factor"]
    memory[516] = case["noise_factor"]
    memory[517] = case["min_weight"]
    memory[518] = case["slot"]
    memory[519] = case["ready"]
    memory[520] = case["seed"]
    memory[521] = case["reset_at"]
    memory[522] = case["runs"]
    memory[523] = case["hold"][0]
    memory[524] = case["hold"][1]
    with open(file_name, "w") as handle:
        handle.write("\n".join(f"{value:08x}" for value in memory) + "\n")


def expected(case, number):
    path = case["paths"][number]
    result = lane.lane_path(path.words(), path.present, case["gate"], case["peak_factor"],
                            case["noise_factor"], case["min_weight"])
    first = [lane.pack_word(*point) for point in lane.transform(result.grid, 1)]
    seventh = [lane.pack_word(*point) for point in lane.transform(result.grid, 7)]
    magnitudes = [result.search.magnitudes[lane.bitrev8(address)] for address in range(256)]
    return result, first, seventh, magnitudes


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def build(build_dir, lanes, lane_index, simulator, rtl):
    top = "tb_lane"
    target = build_dir / f"{simulator}_lanes{lanes}_lane{lane_index}"
    target.mkdir(parents=True, exist_ok=True)
    if simulator == "four-state":
        file_list = target / "files.f"
        file_list.write_text("".join(f"{source}\n" for source in sources(rtl)))
        return [str(ROOT / "tools" / "simulate.sh"), str(target), str(file_list), top, "1",
                "-DFUNCTIONAL", f"-GLANES={lanes}", f"-GINDEX={lane_index}"]
    command = [
        "verilator", "--binary", "--timing", "-j", THREADS, "--assert",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-DFUNCTIONAL", f"-GLANES={lanes}", f"-GINDEX={lane_index}",
        "--top-module", top, "--Mdir", str(target), "-o", top,
    ] + [str(source) for source in sources(rtl)]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return [str(target / top)]


class SimulationError(Exception):
    pass


def run(simulation, case, work):
    case_file = work / "case.hex"
    result_file = work / "result.txt"
    write_case(case, case_file)
    finished = subprocess.run(simulation + [f"+case={case_file}", f"+result={result_file}"],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if finished.returncode != 0:
        lines = [line for line in finished.stdout.splitlines() if "%Error" in line or "Assertion" in line]
        raise SimulationError(lines[0] if lines else f"simulation exited {finished.returncode}")
    paths = {}
    stream = []
    events = {}

    def path(number):
        return paths.setdefault(int(number), {"grid": {}, "first": {}, "seventh": {}, "final": {}, "event": {}})

    for line in result_file.read_text().splitlines():
        fields = line.split()
        kind = fields[0]
        if kind == "restart":
            paths = {}
            stream = []
        elif kind == "path":
            path(fields[1])
        elif kind == "stream":
            stream.append((int(fields[2], 16), int(fields[3])))
        elif kind == "event" and len(fields) == 3:
            events[fields[1]] = [int(fields[2])]
        elif kind == "event":
            path(fields[1])["event"].setdefault(fields[2], [int(value) for value in fields[3:]])
        elif kind == "grid":
            path(fields[1])["grid"][int(fields[2])] = (int(fields[3], 16), int(fields[4], 16))
        elif kind in ("first", "seventh", "final"):
            path(fields[1])[kind][int(fields[2])] = int(fields[3], 16)
    return [paths[number] for number in sorted(paths)], stream, events


def compare(case, lanes, index, paths, stream, events):
    errors = []
    numbers = list(range(index, 4, lanes)) * case["runs"]
    if len(paths) != len(numbers):
        return [f"{len(paths)} paths started, {len(numbers)} expected"]
    want_stream = []
    for number, parsed in zip(numbers, paths):
        result, first, seventh, magnitudes = expected(case, number)
        want_stream += result.stream
        errors += [f"path {number}: {error}"
                   for error in compare_path(parsed, result, first, seventh, magnitudes, lanes)]
    words = [word for word, _ in stream]
    if len(words) != len(want_stream):
        errors.append(f"stream has {len(words)} words")
    for position, (got, want) in enumerate(zip(words, want_stream)):
        if got != want:
            errors.append(f"stream[{position}] {got:08x} != {want:08x}")
    if events.get("bank_errors") != [0]:
        errors.append("read outside a slot")
    if events.get("idle") != [1]:
        errors.append("lane still busy at the end")
    if lanes < 4 and events.get("depth") != [engine.OverlapTiming(lanes).depth]:
        errors.append(f"stream FIFO of {events.get('depth')} words, the lane model has "
                      f"{engine.OverlapTiming(lanes).depth}")
    return errors


def compare_path(parsed, result, first, seventh, magnitudes, lanes):
    errors = []
    for k in range(CHANNELS):
        want = tuple(to_unsigned(value, 16) for value in result.grid[k])
        if parsed["grid"].get(k) != want:
            errors.append(f"grid[{k}] {parsed['grid'].get(k)} != {want}")
    # With overlapped paths pass 0 writes only the bins that pass 1 reads
    # from the SRAM; it takes the others as zero.
    written = [address for address in range(256) if lanes == 4 or address % 128 < CHANNELS]
    for name, table, addresses in (("first", first, written), ("seventh", seventh, range(256)),
                                   ("final", magnitudes, range(256))):
        for address in addresses:
            if parsed[name].get(address) != table[address]:
                errors.append(f"{name}[{address}] {parsed[name].get(address)} != {table[address]:08x}")
    return errors


def schedule(paths, stream, lanes):
    # Cycles after proc_start, for the first procedure
    paths = paths[:4 // lanes]
    cycles = [cycle for _, cycle in stream][:lane.STREAM_WORDS * len(paths)]
    timing = {}
    for number, parsed in enumerate(paths):
        for name in ("transform", "search"):
            if name in parsed["event"]:
                timing[f"{name} {number}"] = parsed["event"][name][0]
    for part, offset in (("first word", 0), ("last weight", 71), ("last search word", 76)):
        for number in range(len(paths)):
            position = lane.STREAM_WORDS * number + offset
            if position < len(cycles):
                timing[f"{part} {number}"] = cycles[position]
    timing["last word"] = cycles[-1] if cycles else None
    return timing


def model_cycles(lanes):
    """Cycle after proc_start in which each stream word of a lane is taken by
    an engine that takes every word at once, by the engine model's lane
    timing for fewer lanes. The lane's output register offers a word one
    cycle after its pop, and the unit bench takes it there."""
    timing = engine.OverlapTiming(lanes, start=0)
    taken = [[]]
    for word in range(lane.STREAM_WORDS * (4 // lanes)):
        timing.available(0, word, taken)
        taken[0].append(timing.lane_state[0]["pop"][word] + 1)
    return taken[0]


def main():
    parser = argparse.ArgumentParser(description="Lane unit test against model/lane.py")
    parser.add_argument("--cases", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=Path, default=DEFAULT_BUILD)
    parser.add_argument("--lanes", type=int, default=4, choices=(1, 2, 4))
    parser.add_argument("--index", type=int, default=0)
    parser.add_argument("--simulator", choices=("verilator", "four-state"), default="verilator")
    parser.add_argument("--rtl", type=Path, default=RTL, help="folder of the lane sources (a changed copy)")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    simulation = build(args.build, args.lanes, args.index, args.simulator, args.rtl)
    work = args.build / f"work_{args.simulator}"
    work.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0
    timings = set()
    covers = {"pending_starts": 0, "pending_resets": 0, "fill_over_waiting": 0}
    model = model_cycles(args.lanes) if args.lanes < 4 else None
    for case in make_cases(args.seed, args.cases, args.lanes):
        try:
            paths, stream, events = run(simulation, case, work)
        except SimulationError as error:
            failed += 1
            print(f"FAIL {case['name']}: {error}")
            continue
        errors = compare(case, args.lanes, args.index, paths, stream, events)
        timing = schedule(paths, stream, args.lanes)
        steady = case["ready"] == 100 and case["hold"] == (0, 0)
        if steady:
            timings.add(tuple(sorted(timing.items())))
        if steady and model is not None:
            cycles = [cycle for _, cycle in stream][:len(model)]
            late = [(word, got, want) for word, (got, want) in enumerate(zip(cycles, model)) if got != want]
            for word, got, want in late[:4]:
                errors.append(f"stream[{word}] taken at {got}, the lane model gives {want}")
        for name in covers:
            covers[name] += events.get(name, [0])[0]
        if errors:
            failed += 1
            print(f"FAIL {case['name']}: {len(errors)} mismatches")
            for error in errors[:8]:
                print(f"    {error}")
        else:
            passed += 1
            if args.verbose:
                print(f"pass {case['name']}: {timing}")

    if len(timings) != 1:
        failed += 1
        print(f"FAIL schedule differs between cases: {sorted(timings)}")
    else:
        print("schedule " + ", ".join(f"{name} {cycle}" for name, cycle in next(iter(timings))))

    # With overlapped paths the cases must reach the pending search start, a
    # reset while it waits and the fill's priority over a waiting read
    if args.lanes < 4:
        print("covers " + ", ".join(f"{name} {count}" for name, count in covers.items()))
        for name, count in covers.items():
            if count == 0:
                failed += 1
                print(f"FAIL cover {name} not hit")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
