#!/usr/bin/env python3
# ============================================================================
# mutant_equivalence.py  Mutated RTL against its unmutated netlist with eqcheck
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eqcheck as equivalence  # noqa: E402

ROOT = equivalence.ROOT
DONT_CARE_KINDS = equivalence.DONT_CARE_KINDS

VERDICTS = {
    0: "EQUIVALENT",
    1: "NOT EQUIVALENT",
    2: "NO ANSWER",
}


def fail(reason):
    print(f"mutant equivalence: FAIL {reason}")
    sys.exit(3)


# ----------------------------------------------------------------------------
# Patch header
# ----------------------------------------------------------------------------
# Lines before the diff may set the module that the job compares and its
# resets, as "top: NAME" and "reset: NAME=LEVEL ...".
def read_header(patch):
    settings = {}
    for line in patch.read_text().splitlines():
        if line.startswith("--- "):
            break
        match = re.match(r"(top|reset):\s*(.*\S)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def has_lanes(files, top):
    for name in files:
        text = (ROOT / name).read_text()
        header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\)\s*;", text, re.S)
        if header:
            return "LANES" in header.group(1)
    raise equivalence.CheckError(f"no source declares module {top}")


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def mutated_copy(files, patch, folder):
    if folder.exists():
        shutil.rmtree(folder)
    for name in files:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)
    with open(patch) as diff, open(folder.parent / "patch.log", "w") as log:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(folder)],
                                stdin=diff, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise equivalence.CheckError(f"{patch.name} does not apply to the RTL, see {folder.parent / 'patch.log'}")
    changed = [name for name in files if (folder / name).read_bytes() != (ROOT / name).read_bytes()]
    if not changed:
        raise equivalence.CheckError(f"{patch.name} changes no RTL file")
    return changed


def run_logged(command, log_path, cwd):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise equivalence.CheckError(f"{command[0]} exited {result.returncode}, see {log_path}")


# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
def write_job(path, top, libraries, clocks, resets, constants, hints, dont_care, args):
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {equivalence.quoted(libraries)}",
        "mode: replace",
        f"golden_x: {'dont_care' if dont_care else 'free'}",
        "coarse_cells: true",
        f"clock: {equivalence.quoted(clocks)}",
        "reset: {" + ", ".join(f"{name}: {level}" for name, level in resets) + "}",
        f"reset_cycles: {args.reset_cycles}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants) + "}")
    lines += [
        f"hints: {equivalence.quoted(hints)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Proves the RTL with one mutant's patch equal to a netlist of the unmutated RTL.")
    parser.add_argument("patch", help="unified diff of the mutant against the RTL (tests/mutants)")
    parser.add_argument("--work", default=None, help="scratch folder (default /var/cache/pde-build/mutants/NAME)")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files (default: $SLOW_LIBS)")
    parser.add_argument("--lef", default=os.environ.get("TECH_LEF"), help="technology LEF (default: $TECH_LEF)")
    parser.add_argument("--lanes", default=os.environ.get("LANES", "4"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900, help="eqcheck's wall budget in seconds")
    parser.add_argument("--reset-cycles", type=int, default=16)
    args = parser.parse_args()
    started = time.monotonic()

    patch = Path(args.patch).resolve()
    name = patch.stem
    work = Path(os.path.realpath(args.work or f"/var/cache/pde-build/mutants/{name}"))
    try:
        design = json.loads((ROOT / "design.json").read_text())
        files = design["files"]
        settings = read_header(equivalence.real_file(patch, "patch"))
        top = settings.get("top", design["top"])
        whole = top == design["top"]
        if "reset" in settings:
            resets = [tuple(item.split("=", 1)) for item in settings["reset"].split()]
        else:
            resets = [(design["reset"]["port"], 0 if design["reset"]["active"] == "low" else 1)]
        clocks = [clock["port"] for clock in design["clocks"]]
        libraries = [equivalence.real_file(library, "Liberty file")
                     for library in (args.lib or os.environ.get("SLOW_LIBS", "").split())]
        if not libraries:
            raise equivalence.CheckError("no Liberty files; give --lib or set SLOW_LIBS")
        if not args.lef:
            raise equivalence.CheckError("no technology LEF; give --lef or set TECH_LEF")
        parameters = ["-G", f"LANES={args.lanes}"] if has_lanes(files, top) else []
        library_flags = [flag for library in libraries for flag in ("--lib", str(library))]

        # Mutated sources
        work.mkdir(parents=True, exist_ok=True)
        changed = mutated_copy(files, patch, work / "src")
        print(f"mutant equivalence: {name} changes {', '.join(changed)}; top {top}")

        # Netlist of the unmutated RTL, with its stages as hints
        net = work / "net"
        if net.exists():
            shutil.rmtree(net)
        net.mkdir()
        run_logged(["gatesyn", "--top", top, *parameters, *library_flags, "--lef", args.lef,
                    "--same-polarity", "--threads", str(args.threads),
                    "--stages", str(net / "stages"), "-o", str(net / "synth.v"), *files],
                   net / "synth.log", ROOT)

        # Reference of the mutated RTL
        inputs = work / "in"
        if inputs.exists():
            shutil.rmtree(inputs)
        inputs.mkdir()
        for old in ("job.yaml", "eqcheck.out", "eqcheck.log", "report.json"):
            (work / old).unlink(missing_ok=True)
        command = ["gatesyn", "ref", "--top", top, *parameters, *library_flags, "--threads", str(args.threads)]
        if whole:
            command += ["--remove-port", "scan_out"]
        command += ["--findings", str(inputs / "findings.txt"), "-o", str(inputs / "ref.v"), *files]
        run_logged(command, work / "ref.log", work / "src")
        findings = equivalence.read_findings(inputs / "findings.txt")
        for kind, line in findings:
            if kind == "stop":
                raise equivalence.CheckError(f"gatesyn ref wrote no reference: {line}")
        dont_care = any(kind in DONT_CARE_KINDS for kind, _ in findings)

        text = (net / "synth.v").read_text()
        if whole:
            text = equivalence.remove_ports(text, top, ["scan_out"])
        (inputs / "net.v").write_text(text)

        constants = [("scan_en", "0")] if whole else []
        write_job(work / "job.yaml", top, libraries, clocks, resets, constants, [net / "stages"], dont_care, args)
        code, verdict = equivalence.run_eqcheck(work, args.wall)
    except (equivalence.CheckError, OSError, KeyError, ValueError) as error:
        fail(str(error))

    seconds = time.monotonic() - started
    print(f"mutant equivalence: {name} {VERDICTS.get(code, f'exit {code}')} in {seconds:.0f} s, see {work / 'eqcheck.out'}")
    sys.exit(code if code in VERDICTS else 3)


if __name__ == "__main__":
    main()
