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

import lane  # noqa: E402
from records import bank_word, to_unsigned  # noqa: E402

DEFAULT_BUILD = Path(os.environ.get("PDE_BUILD", "/var/cache/pde-build/lane")) / "unit"
PDK_SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
THREADS = "4"
CHANNELS = lane.CHANNELS

SOURCES = [
    RTL / "pde_clock_gate.sv",
    RTL / "pde_sram.sv",
    RTL / "pde_twiddle_rom.sv",
    RTL / "pde_recip_rom.sv",
    RTL / "pde_cordic.sv",
    RTL / "pde_lane_fill.sv",
    RTL / "pde_fft.sv",
    RTL / "pde_search.sv",
    RTL / "pde_lane_phase.sv",
    RTL / "pde_lane_stream.sv",
    RTL / "pde_lane.sv",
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


def make_cases(seed, count):
    rng = random.Random(seed)
    every = (1 << CHANNELS) - 1
    quality = lambda: [rng.randint(0, 3) for _ in range(CHANNELS)]  # noqa: E731
    cases = []

    def add(name, products, present, gate, factors=(64, 64), min_weight=16, ready=100, reset_at=0, runs=1):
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
    while len(cases) < count:
        present = mask(rng.random() < rng.choice((0.3, 0.7, 0.95)) for _ in range(CHANNELS))
        gate = mask(rng.random() < rng.choice((0.0, 0.1, 0.4)) for _ in range(CHANNELS))
        add(f"random {len(cases)}", random_products(rng, rng.choice((16383, 4000, 300))), present, gate,
            factors=(rng.randint(0, 255), rng.randint(0, 255)), min_weight=rng.randint(0, 300),
            ready=rng.choice((100, 100, 60, 15)), reset_at=rng.choice((0, 0, 0, rng.randint(1, 2800))),
            runs=rng.choice((1, 1, 2)))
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

def build(build_dir, lanes, lane_index, simulator):
    top = "tb_lane"
    target = build_dir / f"{simulator}_lanes{lanes}_lane{lane_index}"
    target.mkdir(parents=True, exist_ok=True)
    if simulator == "four-state":
        file_list = target / "files.f"
        file_list.write_text("".join(f"{source}\n" for source in SOURCES))
        return [str(ROOT / "tools" / "simulate.sh"), str(target), str(file_list), top, "1",
                "-DFUNCTIONAL", f"-GLANES={lanes}", f"-GINDEX={lane_index}"]
    command = [
        "verilator", "--binary", "--timing", "-j", THREADS, "--assert",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-DFUNCTIONAL", f"-GLANES={lanes}", f"-GINDEX={lane_index}",
        "--top-module", top, "--Mdir", str(target), "-o", top,
    ] + [str(source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return [str(target / top)]


def run(simulation, case, work):
    case_file = work / "case.hex"
    result_file = work / "result.txt"
    write_case(case, case_file)
    subprocess.run(simulation + [f"+case={case_file}", f"+result={result_file}"], check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    paths = []
    parsed = None
    stream = []
    events = {}
    for line in result_file.read_text().splitlines():
        fields = line.split()
        kind = fields[0]
        if kind == "restart":
            paths = []
            stream = []
        elif kind == "path":
            parsed = {"grid": {}, "first": {}, "seventh": {}, "final": {}, "event": {}}
            paths.append(parsed)
        elif kind == "stream":
            stream.append((int(fields[2], 16), int(fields[3])))
        elif kind == "event" and fields[1] in ("idle", "bank_errors"):
            events[fields[1]] = [int(value) for value in fields[2:]]
        elif kind == "grid":
            parsed["grid"][int(fields[1])] = (int(fields[2], 16), int(fields[3], 16))
        elif kind in ("first", "seventh", "final"):
            parsed[kind][int(fields[1])] = int(fields[2], 16)
        elif kind == "event":
            parsed["event"].setdefault(fields[1], [int(value) for value in fields[2:]])
    return paths, stream, events


def compare(case, lanes, index, paths, stream, events):
    errors = []
    numbers = list(range(index, 4, lanes)) * case["runs"]
    if len(paths) != len(numbers):
        return [f"{len(paths)} paths started, {len(numbers)} expected"]
    want_stream = []
    for number, parsed in zip(numbers, paths):
        result, first, seventh, magnitudes = expected(case, number)
        want_stream += result.stream
        errors += [f"path {number}: {error}" for error in compare_path(parsed, result, first, seventh, magnitudes)]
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
    return errors


def compare_path(parsed, result, first, seventh, magnitudes):
    errors = []
    for k in range(CHANNELS):
        want = tuple(to_unsigned(value, 16) for value in result.grid[k])
        if parsed["grid"].get(k) != want:
            errors.append(f"grid[{k}] {parsed['grid'].get(k)} != {want}")
    for name, table in (("first", first), ("seventh", seventh), ("final", magnitudes)):
        for address in range(256):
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


def main():
    parser = argparse.ArgumentParser(description="Lane unit test against model/lane.py")
    parser.add_argument("--cases", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=Path, default=DEFAULT_BUILD)
    parser.add_argument("--lanes", type=int, default=4, choices=(1, 2, 4))
    parser.add_argument("--index", type=int, default=0)
    parser.add_argument("--simulator", choices=("verilator", "four-state"), default="verilator")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    simulation = build(args.build, args.lanes, args.index, args.simulator)
    work = args.build / f"work_{args.simulator}"
    work.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0
    timings = set()
    for case in make_cases(args.seed, args.cases):
        paths, stream, events = run(simulation, case, work)
        errors = compare(case, args.lanes, args.index, paths, stream, events)
        timing = schedule(paths, stream, args.lanes)
        if case["ready"] == 100:
            timings.add(tuple(sorted(timing.items())))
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
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
