#!/usr/bin/env python3
# ============================================================================
# test_engine.py  Engine unit tests against the reference arithmetic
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
DEFAULT_BUILD = Path(os.environ.get("PDE_BUILD", "/var/cache/pde-build/engine")) / "unit"
THREADS = "4"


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

def build(top, sources, build_dir):
    build_dir.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", THREADS,
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", top, "--Mdir", str(build_dir / top),
        "-o", top,
    ] + [str(source) for source in sources]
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
        [RTL / "pde_arith_unit.sv", HERE / "tb_arith_unit.sv"],
        build_dir,
    )
    generator = random.Random(seed)
    vectors = corner_vectors() + random_vectors(count, generator)
    vector_path = build_dir / "arith_vectors.hex"
    result_path = build_dir / "arith_results.hex"
    with open(vector_path, "w") as stream:
        for a, b, c, d, k in vectors:
            stream.write(f"{a:06x} {b:06x} {c:06x} {d:06x} {k:02x}\n")
    subprocess.run([str(binary), f"+vectors={vector_path}", f"+results={result_path}"],
                   check=True, stdout=subprocess.DEVNULL)
    results = [int(line, 16) for line in result_path.read_text().split()]
    failures = 0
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
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="*", default=["arith"])
    parser.add_argument("--build", type=Path, default=DEFAULT_BUILD)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    arguments = parser.parse_args()

    passed = True
    if "arith" in arguments.tests:
        passed &= test_arith_unit(arguments.build, arguments.seed, arguments.count)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
