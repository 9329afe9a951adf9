#!/usr/bin/env python3
# ============================================================================
# test_front.py  Front-end directed test at every lane count
# ============================================================================

import argparse
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
DEFAULT_BUILD = Path(os.environ.get("PDE_BUILD", "/var/cache/pde-build/front")) / "unit"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
THREADS = "4"


def sources(listing):
    listed = []
    for line in (HERE / listing).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("-"):
            listed.append(str(ROOT / line))
    return listed + [
        str(KIT / "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
        str(KIT / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]


# The stand-in lanes return a checksum of their bank words. The real lanes
# stream their weights, which the sink engine folds into the packet.
VARIANTS = {
    "stub": ("front.f", 0),
    "lanes": ("front_lanes.f", 1),
}


def run(variant, lanes, build_dir, seed):
    listing, real_lanes = VARIANTS[variant]
    work = build_dir / f"{variant}{lanes}"
    work.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", THREADS,
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
        "-DFUNCTIONAL", f"-GLANES={lanes}", f"-GREAL_LANES={real_lanes}",
        "--top-module", "tb_front", "--Mdir", str(work), "-o", "tb",
    ] + sources(listing)
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, cwd=ROOT)
    result = subprocess.run([str(work / "tb"), f"+verilator+seed+{seed}"],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = result.returncode == 0 and "1 passed, 0 failed" in output
    summary = [line for line in output.splitlines() if "checks" in line or "FAIL" in line]
    print(f"{variant} LANES={lanes}: {'pass' if passed else 'FAIL'}  " + " | ".join(summary[:5]))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=DEFAULT_BUILD)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, nargs="*", default=[4, 2, 1])
    parser.add_argument("--variants", nargs="*", default=list(VARIANTS), choices=list(VARIANTS))
    arguments = parser.parse_args()

    results = [run(variant, lanes, arguments.build, arguments.seed)
               for variant in arguments.variants for lanes in arguments.lanes]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
