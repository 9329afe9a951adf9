#!/usr/bin/env python3
# ============================================================================
# test_engine.py  Engine unit tests against the reference arithmetic
# ============================================================================

import argparse
import math
import os
import random
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl"
DEFAULT_BUILD = Path(os.environ.get("PDE_BUILD", "/var/cache/pde-build/engine")) / "unit"
THREADS = "4"
ENGINE_SOURCES = ["pde_microword_pkg.sv", "pde_clock_gate.sv", "pde_regfile.sv", "pde_arith_unit.sv",
                  "pde_stream_buffer.sv", "pde_issue_decode.sv", "pde_sequencer.sv", "pde_engine.sv"]
CELL_MODEL = ROOT / "tests" / "models" / "sg13g2_slgcp_1.v"
HOLD_CHECK = HERE / "engine_hold_check.sv"

sys.path.insert(0, str(ROOT / "model"))


# ----------------------------------------------------------------------------
# Reference operation
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def operation(a, b, c, d, k):
    product = signed(a, 24) * signed(b + d, 24)
    if k > 0:
        product = (product + (1 << (k - 1))) >> k
    total = product + signed(c, 24)
    return max(-(1 << 31), min((1 << 31) - 1, total))


# ----------------------------------------------------------------------------
# Simulation build
# ----------------------------------------------------------------------------

# The sequencer's select registers load in slices, each on its own gated clock
def build(top, sources, build_dir, options=()):
    build_dir.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", THREADS,
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--top-module", top, "--Mdir", str(build_dir / top),
        "-o", top,
    ] + list(options) + [str(source) for source in sources]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return build_dir / top / top


# ----------------------------------------------------------------------------
# Arithmetic unit
# ----------------------------------------------------------------------------

def corner_vectors():
    full = (1 << 24) - 1
    most = 1 << 23
    vectors = []
    for k in (0, 1, 2, 23, 24, 46, 47):
        for a in (most, most - 1, full, 0, 1):
            for b, d in ((most, 0), (most - 1, 0), (most - 1, 1), (full, 1), (most, full), (5, 7)):
                for c in (0, most, most - 1, full):
                    vectors.append((a, b, c, d, k))

    # ties at every shift, both signs
    for k in range(1, 48):
        for sign in (1, -1):
            half = 1 << (k - 1)
            for odd in (1, 3, 5):
                target = sign * odd * half
                for a in (1, 3, 7, (1 << 12) - 1):
                    if target % a == 0 and abs(target // a) < most:
                        vectors.append((a & full, (target // a) & full, 0, 0, k))
                        break

    # results at the saturation limits
    for k in (0, 8, 16):
        for c in (0, 1, full, most - 1, most):
            a = (1 << 23) - 1
            s = ((1 << 31) - 1 - signed(c, 24)) * (1 << k) // a
            for delta in (-1, 0, 1, 2):
                vectors.append((a, (s + delta) & full, c, 0, k))
                vectors.append((a, (-(s + delta)) & full, c, 0, k))
    return vectors


def random_vectors(count, generator):
    full = (1 << 24) - 1
    vectors = []
    for _ in range(count):
        a = generator.getrandbits(24)
        b = generator.getrandbits(24)
        d = generator.getrandbits(24)
        c = generator.getrandbits(24)
        k = generator.choice([generator.randrange(48), generator.randrange(20, 48), 0, 1, 47])
        if generator.random() < 0.2:
            a = generator.getrandbits(generator.randrange(1, 25)) & full
        vectors.append((a, b, c, d, k))
    return vectors


def test_arith_unit(build_dir, seed, count):
    binary = build(
        "tb_arith_unit",
        [RTL / "pde_clock_gate.sv", RTL / "pde_arith_unit.sv", CELL_MODEL, HOLD_CHECK, HERE / "tb_arith_unit.sv"],
        build_dir,
    )
    generator = random.Random(seed)
    vectors = corner_vectors() + random_vectors(count, generator)
    vector_path = build_dir / "arith_vectors.hex"
    result_path = build_dir / "arith_results.hex"
    with open(vector_path, "w") as stream:
        for a, b, c, d, k in vectors:
            stream.write(f"{a:06x} {b:06x} {c:06x} {d:06x} {k:02x}\n")
    completed = subprocess.run([str(binary), f"+vectors={vector_path}", f"+results={result_path}"],
                               check=True, stdout=subprocess.PIPE, text=True)
    results = [int(line, 16) for line in result_path.read_text().split()]
    failures = 0 if hold_counts("arith", completed.stdout) else 1
    for index, (vector, value) in enumerate(zip(vectors, results)):
        expected = operation(*vector) & 0xFFFFFFFF
        if value != expected:
            failures += 1
            if failures <= 10:
                a, b, c, d, k = vector
                print(f"arith {index}: a={a:06x} b={b:06x} c={c:06x} d={d:06x} k={k} "
                      f"got {value:08x} expected {expected:08x}")
    if len(results) != len(vectors):
        print(f"arith: {len(results)} results for {len(vectors)} vectors")
        failures += 1
    print(f"arith: {len(vectors)} vectors, {failures} failures")
    return failures == 0

# ----------------------------------------------------------------------------
# Microword packing
# ----------------------------------------------------------------------------

OP_NEXT, OP_LOOP, OP_ENDLOOP, OP_WAIT, OP_END = range(5)
COVERAGE = {"bypass": 0, "write_meets_result": 0}
LATENCY = 5
FIRST_ISSUE = 2


def pack(word):
    value = 0
    for u, unit in enumerate(word.get("units", [None, None, None])):
        if unit is None:
            continue
        dst, a, b, c, d, k = unit
        field = (1 << 31) | (dst << 26) | (a << 21) | (b << 16) | (c << 11) | (d << 6) | k
        value |= field << (32 * u)
    if word.get("load") is not None:
        lane, dst = word["load"]
        value |= ((1 << 7) | (lane << 5) | dst) << 96
    if word.get("const") is not None:
        dst, sel, imm = word["const"]
        value |= ((1 << 31) | (dst << 26) | (sel << 24) | (imm & 0xFFFFFF)) << 104
    if word.get("emit") is not None:
        slot, src = word["emit"]
        value |= ((1 << 7) | (slot << 5) | src) << 136
    op, count = word.get("control", (OP_NEXT, 0))
    value |= ((op << 12) | count) << 144
    return value


# ----------------------------------------------------------------------------
# Program-order reference with issue timing
# ----------------------------------------------------------------------------

class Reference:
    def __init__(self, program, lanes):
        self.program = program
        self.lanes = lanes
        self.registers = [0] * 32
        self.trace = False
        self.coverage = COVERAGE

    def run(self, params, streams):
        """Runs the program once; streams are per-lane lists consumed in place."""
        records = []
        ready = [0] * 32
        pc = 0
        stack = []
        issue = FIRST_ISSUE - 1
        wait = 0
        while True:
            word = self.program[pc]
            inner = stack[-1]["index"] if stack else 0
            outer = stack[0]["index"] if len(stack) == 2 else 0
            op, count = word.get("control", (OP_NEXT, 0))

            # fetch order and loop indices
            next_pc = pc + 1
            if op == OP_LOOP:
                assert len(stack) < 2 and count > 0, "loops nest two deep and run at least once"
                stack.append({"start": pc + 1, "remaining": count - 1, "index": 0})
            elif op == OP_ENDLOOP:
                if stack[-1]["remaining"] > 0:
                    stack[-1]["remaining"] -= 1
                    stack[-1]["index"] += 1
                    next_pc = stack[-1]["start"]
                else:
                    stack.pop()

            # issue time
            touched = []
            for unit in word.get("units", []):
                if unit is not None:
                    touched += list(unit[:5])
            if word.get("load") is not None:
                touched.append(word["load"][1])
            if word.get("const") is not None:
                touched.append(word["const"][0])
            if word.get("emit") is not None:
                touched.append(word["emit"][1])
            issue = max([issue + 1 + wait] + [ready[r] for r in touched if r != 0])
            sources = [r for unit in word.get("units", []) if unit is not None for r in unit[1:5]]
            if word.get("emit") is not None:
                sources.append(word["emit"][1])
            self.coverage["bypass"] += sum(1 for r in sources if r != 0 and ready[r] == issue)
            for field in ("load", "const"):
                if word.get(field) is not None:
                    dst = word[field][1] if field == "load" else word[field][0]
                    self.coverage["write_meets_result"] += int(dst != 0 and ready[dst] == issue)
            wait = count if op == OP_WAIT else 0
            if self.trace:
                records.append(("issue", issue, pc))

            # reads
            values = self.registers
            results = []
            for unit in word.get("units", []):
                if unit is None:
                    results.append(None)
                    continue
                dst, a, b, c, d, k = unit
                results.append((dst, operation(values[a], values[b], values[c], values[d], k) & 0xFFFFFFFF))
                if dst != 0:
                    ready[dst] = issue + LATENCY
            if word.get("emit") is not None:
                slot, src = word["emit"]
                records.append(("emit", issue + 1, slot, values[src] & 0xFFFF))

            # writes: constant, then load, then units from the highest
            writes = []
            if word.get("const") is not None:
                dst, sel, imm = word["const"]
                if sel == 0:
                    value = signed(imm, 24)
                elif sel == 1:
                    value = inner
                elif sel == 2:
                    value = params[imm & 3]
                    if (imm & 3) == 3:
                        value = signed(value, 24)
                else:
                    value = outer
                writes.append((dst, value & 0xFFFFFFFF))
            if word.get("load") is not None:
                lane, dst = word["load"]
                writes.append((dst, streams[lane].pop(0)))
            for result in reversed(results):
                if result is not None:
                    writes.append(result)
            for dst, value in writes:
                if dst != 0:
                    self.registers[dst] = value

            if op == OP_END:
                records.append(("end", issue + 1))
                return records
            pc = next_pc


# ----------------------------------------------------------------------------
# Random programs
# ----------------------------------------------------------------------------

def random_register(generator, narrow):
    if generator.random() < 0.05:
        return 0
    if narrow:
        return generator.randrange(1, 7)
    return generator.randrange(1, 32)


def random_word(generator, lanes, narrow):
    word = {"units": [None, None, None]}
    used = set()
    for u in range(3):
        if generator.random() < 0.55:
            dst = random_register(generator, narrow)
            if dst in used and dst != 0:
                continue
            used.add(dst)
            sources = [random_register(generator, narrow) for _ in range(4)]
            k = generator.choice([0, 1, 12, 23, 24, 47, generator.randrange(48), generator.randrange(16, 40)])
            word["units"][u] = (dst, *sources, k)
    if generator.random() < 0.3:
        word["load"] = (generator.randrange(lanes), random_register(generator, narrow))
    if generator.random() < 0.3:
        dst = random_register(generator, narrow)
        if word.get("load") is None or word["load"][1] != dst or dst == 0:
            sel = generator.randrange(4)
            imm = generator.getrandbits(24) if sel != 2 else generator.randrange(4)
            word["const"] = (dst, sel, imm)
    if generator.random() < 0.2:
        word["emit"] = (generator.randrange(4), random_register(generator, narrow))
    if generator.random() < 0.08:
        word["control"] = (OP_WAIT, generator.choice([0, 1, 2, 5, 13]))
    return word


def random_block(generator, lanes, depth, length, narrow):
    words = []
    while len(words) < length:
        if depth < 2 and generator.random() < 0.12:
            loop = random_word(generator, lanes, narrow)
            loop["control"] = (OP_LOOP, generator.randrange(1, 5))
            body = random_block(generator, lanes, depth + 1, generator.randrange(0, 6), narrow)
            last = random_word(generator, lanes, narrow)
            last["control"] = (OP_ENDLOOP, 0)
            words += [loop] + body + [last]
        else:
            words.append(random_word(generator, lanes, narrow))
    return words


def random_program(generator, lanes, length):
    narrow = generator.random() < 0.5
    program = random_block(generator, lanes, 0, length, narrow)
    last = random_word(generator, lanes, narrow)
    last["control"] = (OP_END, 0)
    return program + [last]


def clearing_block():
    """Words that write zero to every register, so a program after a reset starts from a known state."""
    words = []
    for first in range(1, 32, 3):
        units = [(dst, 0, 0, 0, 0, 0) if dst < 32 else None for dst in range(first, first + 3)]
        words.append({"units": units})
    return words


def random_streams(generator, lanes, length):
    return [[generator.getrandbits(32) for _ in range(length)] for _ in range(lanes)]


# ----------------------------------------------------------------------------
# Hold check of the gated registers
# ----------------------------------------------------------------------------

# Per label and gate: open, closed, changed, uses and errors, with the starts
HOLD_FIELDS = ("open", "closed", "changed", "uses", "errors")
HOLD = {}
HOLD_STARTS = {}


def hold_counts(label, output):
    """Adds one run's hold report to the totals; a run without one fails."""
    gates = 0
    passed = True
    for line in output.splitlines():
        fields = line.split()
        if len(fields) < 2 or fields[0] != "HOLD":
            continue
        if fields[1] == "ERROR":
            passed = False
            print(line)
            continue
        path = fields[1].split(".u_dut.", 1)[-1].replace(".u_hold_check", "")
        values = dict(zip(fields[2::2], (int(value) for value in fields[3::2])))
        if "starts" in values:
            HOLD_STARTS[label] = HOLD_STARTS.get(label, 0) + values["starts"]
            continue
        gates += 1
        totals = HOLD.setdefault(label, {}).setdefault(path, [0] * len(HOLD_FIELDS))
        for index, name in enumerate(HOLD_FIELDS):
            totals[index] += values[name]
        passed &= values["errors"] == 0
    if gates == 0:
        print(f"{label}: no hold report")
        return False
    return passed


def hold_summary(per_procedure):
    errors = sum(totals[4] for gates in HOLD.values() for totals in gates.values())
    changed = sum(totals[2] for gates in HOLD.values() for totals in gates.values())
    print(f"hold: {errors} errors; {changed} closed edges at which the ungated load differed")
    for label in per_procedure:
        starts = HOLD_STARTS.get(label, 0)
        if label not in HOLD or starts == 0:
            continue
        print(f"hold {label}, per procedure ({starts} procedures):")
        print(f"    {'gate':40s} {'open':>8s} {'closed':>8s} {'changed':>8s} {'uses':>8s} {'errors':>6s}")
        for path, totals in sorted(HOLD[label].items()):
            print(f"    {path:40s} {totals[0] / starts:8.1f} {totals[1] / starts:8.1f} {totals[2] / starts:8.1f} "
                  f"{totals[3] / starts:8.1f} {totals[4]:6d}")


# ----------------------------------------------------------------------------
# Engine against the reference
# ----------------------------------------------------------------------------

def read_records(path):
    runs = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not runs and fields[0] != "start":
            continue
        if fields[0] == "start":
            runs.append({"records": [], "registers": {}})
        elif fields[0] == "emit":
            runs[-1]["records"].append(("emit", int(fields[1]), int(fields[2]), int(fields[3], 16)))
        elif fields[0] == "end":
            runs[-1]["records"].append(("end", int(fields[1])))
        elif fields[0] == "reg":
            runs[-1]["registers"][int(fields[1])] = int(fields[2], 16)

    # busy falls at the edge that registers the last emit, so end goes after it
    for run in runs:
        run["records"].sort(key=lambda record: (record[1], record[0] == "end"))
    return runs


def compare_run(name, expected_records, expected_registers, run, timed, checked=range(1, 32)):
    problems = []
    got = run["records"]
    if not timed:
        got = [record[:1] + record[2:] for record in got if record[0] == "emit"]
        expected_records = [record[:1] + record[2:] for record in expected_records if record[0] == "emit"]
    if got != expected_records:
        for index, (a, b) in enumerate(zip(got, expected_records)):
            if a != b:
                problems.append(f"{name}: record {index}: got {a}, expected {b}")
                break
        if len(got) != len(expected_records):
            problems.append(f"{name}: {len(got)} records, expected {len(expected_records)}")
    for r in checked:
        if run["registers"].get(r) != expected_registers[r]:
            problems.append(f"{name}: r{r} = {run['registers'].get(r, 0):08x}, expected {expected_registers[r]:08x}")
    return problems


def test_engine_programs(build_dir, seed, programs, lanes_list):
    failures = 0
    total = 0
    for lanes in lanes_list:
        binary = build(
            "tb_engine",
            [RTL / name for name in ENGINE_SOURCES] + [CELL_MODEL, HERE / "test_microcode_rom.sv", HOLD_CHECK,
                                                       HERE / "tb_engine.sv"],
            build_dir / f"lanes{lanes}",
            [f"-GLANES={lanes}"],
        )
        for index in range(programs):
            generator = random.Random(seed * 1000003 + lanes * 7919 + index)
            program = random_program(generator, lanes, generator.randrange(20, 160))
            reset_at = None
            if index % 4 == 3:
                program = clearing_block() + program
                reset_at = generator.randrange(1, 300)
            runs = 2
            params = [generator.getrandbits(24) for _ in range(4)]
            streams = random_streams(generator, lanes, 4000)
            reference = Reference(program, lanes)
            expected = []
            consumed = [list(stream) for stream in streams]
            for run in range(runs):
                run_params = [(params[0] + run) & 0xFFFFFF] + params[1:]
                records = reference.run(run_params, consumed)
                expected.append((records, list(reference.registers)))
            used = [len(streams[lane]) - len(consumed[lane]) for lane in range(lanes)]

            program_path = build_dir / f"program_{lanes}_{index}.hex"
            stream_path = build_dir / f"streams_{lanes}_{index}.hex"
            out_path = build_dir / f"records_{lanes}_{index}.txt"
            with open(program_path, "w") as stream:
                for word in program:
                    stream.write(f"{pack(word):040x}\n")
            with open(stream_path, "w") as stream:
                for lane in range(lanes):
                    for value in streams[lane][:used[lane] + 2]:
                        stream.write(f"{lane:x} {value:08x}\n")

            for timed, valid in ((True, 100), (False, 35)):
                total += 1
                completed = subprocess.run(
                    [str(binary), f"+program={program_path}", f"+streams={stream_path}", f"+out={out_path}",
                     f"+runs={runs}", f"+valid={valid}", f"+verilator+seed+{index + 1}",
                     f"+sequence={params[0]:x}", f"+present={params[1]:x}", f"+scale={params[2]:x}",
                     f"+offset={params[3]:x}"] + ([f"+reset_at={reset_at}"] if reset_at is not None else []),
                    check=True, stdout=subprocess.PIPE, text=True)
                got = read_records(out_path)
                problems = []
                if not hold_counts(f"programs lanes {lanes} valid {valid}", completed.stdout):
                    problems.append(f"lanes {lanes} program {index} valid {valid}: hold check")
                if len(got) != runs:
                    problems.append(f"lanes {lanes} program {index}: {len(got)} runs")
                for run in range(min(runs, len(got))):
                    problems += compare_run(f"lanes {lanes} program {index} run {run} valid {valid}",
                                            expected[run][0], expected[run][1], got[run], timed)
                if problems:
                    failures += 1
                    for problem in problems[:6]:
                        print(problem)
    print(f"engine: {total} program runs, {failures} failures; per run of the reference: "
          f"{COVERAGE['bypass']} bypassed operands, "
          f"{COVERAGE['write_meets_result']} loads or constants landing with an older result")
    return failures == 0


# ----------------------------------------------------------------------------
# Engine program against the engine model
# ----------------------------------------------------------------------------

METRES_PER_TURN = 149.896229


def path_words(generator):
    """Stream of one path: a random distance, quality pattern and noise, through the lane model."""
    import lane
    import records
    kind = generator.choice(["full", "mixed", "gaps", "none", "sparse"])
    distance = generator.uniform(0.0, 140.0)
    noise = generator.choice([0.0, 0.01, 0.05])
    theta = generator.random()
    words = []
    present = []
    for k in range(72):
        if kind == "none" or (kind == "sparse" and k % 5) or (kind == "gaps" and 20 <= k < 20 + generator.randrange(30)):
            words.append(0)
            present.append(0)
            continue
        quality = 3 if kind != "mixed" else generator.randrange(4)
        phase = theta - distance / METRES_PER_TURN * k + generator.gauss(0.0, noise)
        re = max(-16384, min(16383, round(8000 * math.cos(2 * math.pi * phase))))
        im = max(-16384, min(16383, round(8000 * math.sin(2 * math.pi * phase))))
        words.append(records.bank_word(re, im, quality))
        present.append(1)
    return lane.lane_stream(words, present, 0, 64, 64, 16)


def written_registers(image):
    import engine as model_engine
    written = set()
    for value in image.words:
        fields = model_engine.decode(value)
        written.update(unit.dst for _, unit in fields.units)
        if fields.load is not None:
            written.add(fields.load[1])
        if fields.const is not None:
            written.add(fields.const[0])
    written.discard(0)
    return sorted(written)


def test_engine_program(build_dir, seed, procedures, lanes_list):
    """The ROM program on random procedures, two back to back from random register contents."""
    import engine as model_engine
    failures = 0
    total = 0
    for lanes in lanes_list:
        binary = build(
            "tb_engine",
            [RTL / name for name in ENGINE_SOURCES] + [CELL_MODEL, RTL / "pde_microcode_rom.sv", HOLD_CHECK,
                                                       HERE / "tb_engine.sv"],
            build_dir / f"program{lanes}",
            [f"-GLANES={lanes}", "--x-assign", "unique", "--x-initial", "unique"],
        )
        checked = written_registers(model_engine.rom_image(lanes))
        for index in range(procedures):
            generator = random.Random(seed * 7919 + lanes * 104729 + index)
            runs = 2
            sequence = generator.randrange(256)
            present = generator.randrange(16)
            scale = generator.choice([15000, generator.randrange(1, 1 << 16)])
            offset = generator.randrange(-4096, 4096) & 0xFFFFFF
            expected = []
            lane_words = [[] for _ in range(lanes)]
            for run in range(runs):
                paths = [path_words(generator) for _ in range(4)]
                streams = model_engine.lane_streams(paths, lanes)
                result = model_engine.execute(streams, ((sequence + run) & 0xFFFFFF, present, scale, offset), lanes)
                records = [("emit", cycle + 1, slot, value) for slot, (cycle, value)
                           in enumerate(zip(result.emit_cycles, result.slots))]
                records.sort()
                records.append(("end", result.end_cycle + 1))
                expected.append((records, [value & 0xFFFFFFFF for value in result.registers]))
                for lane in range(lanes):
                    lane_words[lane] += streams[lane]

            stream_path = build_dir / f"program_streams_{lanes}_{index}.hex"
            out_path = build_dir / f"program_records_{lanes}_{index}.txt"
            with open(stream_path, "w") as stream:
                for lane in range(lanes):
                    for value in lane_words[lane]:
                        stream.write(f"{lane:x} {value:08x}\n")

            for timed, valid in ((True, 100), (False, 40)):
                total += 1
                completed = subprocess.run(
                    [str(binary), f"+streams={stream_path}", f"+out={out_path}", f"+runs={runs}",
                     f"+valid={valid}", f"+verilator+seed+{index + 1}", "+verilator+rand+reset+2",
                     f"+sequence={sequence:x}", f"+present={present:x}", f"+scale={scale:x}", f"+offset={offset:x}"],
                    check=True, stdout=subprocess.PIPE, text=True)
                got = read_records(out_path)
                problems = []
                if not hold_counts(f"ROM lanes {lanes} valid {valid}", completed.stdout):
                    problems.append(f"lanes {lanes} procedure {index} valid {valid}: hold check")
                if len(got) != runs:
                    problems.append(f"lanes {lanes} procedure {index}: {len(got)} runs")
                for run in range(min(runs, len(got))):
                    records, registers = expected[run]
                    name = f"lanes {lanes} procedure {index} run {run} valid {valid}"
                    problems += compare_run(name, records, registers, got[run], timed, checked)
                if problems:
                    failures += 1
                    for problem in problems[:6]:
                        print(problem)
    print(f"program: {total} procedure pairs, {failures} failures")
    return failures == 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="*", default=["arith", "engine", "program"])
    parser.add_argument("--build", type=Path, default=DEFAULT_BUILD)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--programs", type=int, default=20)
    parser.add_argument("--procedures", type=int, default=6)
    parser.add_argument("--lanes", type=int, nargs="*", default=[4, 2, 1])
    parser.add_argument("--hold-table", action="store_true", help="gate counts per procedure of the ROM program")
    arguments = parser.parse_args()

    passed = True
    if "arith" in arguments.tests:
        passed &= test_arith_unit(arguments.build, arguments.seed, arguments.count)
    if "engine" in arguments.tests:
        passed &= test_engine_programs(arguments.build, arguments.seed, arguments.programs, arguments.lanes)
    if "program" in arguments.tests:
        passed &= test_engine_program(arguments.build, arguments.seed, arguments.procedures, arguments.lanes)
    hold_summary([f"ROM lanes {lanes} valid {valid}" for lanes in arguments.lanes for valid in (100, 40)]
                 if arguments.hold_table else [])
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
