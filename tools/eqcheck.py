#!/usr/bin/env python3
# ============================================================================
# eqcheck.py  Netlist against RTL with gatesyn ref and eqcheck
# ============================================================================

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Findings of gatesyn ref that call for golden_x: dont_care
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}
NAME_KINDS = {"wire", "memory", "module", "file", "box"}

EXIT_MEANING = {
    1: "not equivalent",
    2: "no answer",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "eqcheck could not run",
}


class CheckError(Exception):
    pass


def fail(reason):
    print(f"equivalence: FAIL {reason}")
    sys.exit(1)


def real_file(path, what):
    resolved = Path(os.path.realpath(path))
    if not resolved.is_file():
        raise CheckError(f"{what} {path} is missing")
    return resolved


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
def write_reference(design, args, libraries, inputs):
    command = ["gatesyn", "ref", "--top", design["top"], "-G", f"LANES={args.lanes}",
               "--threads", str(args.threads)]
    for library in libraries:
        command += ["--lib", str(library)]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += ["--findings", str(inputs / "findings.txt"), "-o", str(inputs / "ref.v")]
    command += design["files"]

    with open(inputs.parent / "ref.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"gatesyn ref exited {result.returncode}, see {inputs.parent / 'ref.log'}")
    for name in ("ref.v", "ref.v.boxes", "findings.txt"):
        real_file(inputs / name, "reference output")


def read_findings(path):
    findings = []
    for line in path.read_text().splitlines():
        kind = line.split(" ", 1)[0]
        if kind in NAME_KINDS or not kind:
            continue
        findings.append((kind, line))
    return findings


# ----------------------------------------------------------------------------
# Netlist copy without the scan outputs
# ----------------------------------------------------------------------------
# The ports leave the header and their output declarations become wires, so
# the buffers that drive them stay in the netlist with nothing to compare.
def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        raise CheckError(f"the netlist has no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if any(re.match(r"(input|output|inout)\b", name) for name in names):
        raise CheckError("the netlist has an ANSI port list, which this copy does not handle")
    for port in ports:
        if port not in names:
            raise CheckError(f"the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(body):
            raise CheckError(f"the netlist declares no output {port}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
    return (text[:header.start()] + f"module {top}({', '.join(kept)});"
            + body + text[body_end:])


# ----------------------------------------------------------------------------
# Copies of clock gates
# ----------------------------------------------------------------------------
# The clock tree gives an SRAM behind a gate a copy of that gate (NAME_sramK)
# on the same enable and test enable. A copy whose inputs equal its
# original's has its output too, so the copy of the netlist hands the copy's
# loads to the original and leaves the copy out; a copy on other inputs
# stops the check.
GATE_CELL = os.environ.get("CLOCK_GATE", "sg13g2_slgcp_1")


def merge_gate_copies(text):
    instance = re.compile(r"^\s*" + re.escape(GATE_CELL) + r"\s+(\\\S+\s|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
    gates = {}
    spans = {}
    for match in instance.finditer(text):
        name = match.group(1).strip()
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(2), re.S))
        gates[name] = pins
        spans[name] = match.span()
    # Repair may have put a buffer between two loads of one enable
    buffered = {}
    for match in re.finditer(r"^\s*sg13g2_buf_\d+\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(1), re.S))
        if "A" in pins and "X" in pins:
            buffered[pins["X"]] = pins["A"]

    def buffer_root(net):
        seen = set()
        while net in buffered and net not in seen:
            seen.add(net)
            net = buffered[net]
        return net

    copies = [name for name in gates if re.search(r"_sram\d+$", name)]
    renames = {}
    for name in copies:
        original = re.sub(r"_sram\d+$", "", name)
        if original not in gates:
            raise CheckError(f"clock gate copy {name} has no original {original}")
        for pin in ("GATE", "SCE", "CLK"):
            if pin not in gates[name] or pin not in gates[original]:
                raise CheckError(f"clock gate copy {name} or its original lacks pin {pin}")
        for pin in ("GATE", "SCE"):
            if buffer_root(gates[name][pin]) != buffer_root(gates[original][pin]):
                raise CheckError(f"clock gate copy {name} has {pin} on {gates[name][pin]}, "
                                 f"its original on {gates[original][pin]}")
        renames[gates[name]["GCLK"]] = gates[original]["GCLK"]
    for name in sorted(copies, key=lambda name: spans[name][0], reverse=True):
        start, end = spans[name]
        text = text[:start] + "\n" + text[end:]
    for old, new in renames.items():
        token = re.escape(old) + (r"(?=\s)" if old.startswith("\\") else r"\b")
        text = re.sub(r"(\.\w+\s*\(\s*)" + token, lambda match: match.group(1) + new + (" " if new.startswith("\\") else ""), text)
    print(f"equivalence: {len(copies)} clock gate copies handed to their originals")
    return text


# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------
def write_job(path, design, args, libraries, hints, dont_care):
    reset = design["reset"]
    level = 0 if reset["active"] == "low" else 1
    constants = ", ".join(f"{name}: {value}" for name, value in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {'dont_care' if dont_care else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(clock['port'] for clock in design['clocks'])}",
        f"reset: {{{reset['port']}: {level}}}",
        f"reset_cycles: {args.reset_cycles}",
        f"constants: {{{constants}}}",
        f"hints: {quoted(hints)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def run_eqcheck(work, wall):
    output = work / "eqcheck.out"
    with open(output, "w") as log:
        process = subprocess.Popen(["eqcheck", "--config", "job.yaml"], cwd=work,
                                   stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        # eqcheck keeps its own wall budget, so this limit only catches a hang.
        try:
            code = process.wait(timeout=wall + 300)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise CheckError(f"eqcheck ran past {wall + 300} s and was stopped, see {output}")
    verdict = ""
    for line in output.read_text(errors="replace").splitlines():
        if "Verdict:" in line or "diagnosis:" in line:
            print("  " + line.split("[eqcheck] ", 1)[-1])
        if "Verdict:" in line:
            verdict = line.split("Verdict: ", 1)[1]
    return code, verdict


def parse_constant(text):
    name, _, value = text.partition("=")
    if value not in ("0", "1"):
        raise argparse.ArgumentTypeError(f"{text}: expected NAME=0 or NAME=1")
    return name, value


def main():
    parser = argparse.ArgumentParser(description="Proves a netlist with scan equal to the RTL of a design file.")
    parser.add_argument("netlist", help="synthesized or layout netlist (Verilog)")
    parser.add_argument("--work", default="/var/cache/pde-build/eqcheck/run",
                        help="scratch folder; its in/ folder is written anew")
    parser.add_argument("--hints", action="append", default=[],
                        help="stages folder of the synthesis that made the netlist")
    parser.add_argument("--lib", action="append", default=[],
                        help="Liberty files (default: $SLOW_LIBS)")
    parser.add_argument("--lanes", default=os.environ.get("LANES"),
                        help="LANES of the build (default: $LANES)")
    parser.add_argument("--design", default="design.json", help="design file with the RTL to compare against")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="eqcheck's wall budget in seconds")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--remove-port", action="append", default=None,
                        help="output that scan insertion drives (default: scan_out)")
    parser.add_argument("--constant", action="append", type=parse_constant, default=None,
                        help="input held during the check (default: scan_en=0)")
    args = parser.parse_args()
    args.remove_port = args.remove_port or ["scan_out"]
    args.constant = args.constant or [("scan_en", "0")]
    started = time.monotonic()

    try:
        design = json.loads((ROOT / args.design).read_text())
        if not args.lanes:
            raise CheckError("LANES is not set; give --lanes or run from make")
        if not args.hints:
            raise CheckError("no hints folder given")
        netlist = real_file(args.netlist, "netlist")
        libraries = [real_file(library, "Liberty file")
                     for library in (args.lib or os.environ.get("SLOW_LIBS", "").split())]
        if not libraries:
            raise CheckError("no Liberty files; give --lib or set SLOW_LIBS")
        hints = []
        for folder in args.hints:
            resolved = Path(os.path.realpath(folder))
            if not resolved.is_dir() or not any(resolved.iterdir()):
                raise CheckError(f"hints folder {folder} is missing or empty")
            hints.append(resolved)
        newer = [name for name in design["files"]
                 if (ROOT / name).stat().st_mtime > netlist.stat().st_mtime]
        if newer:
            print(f"equivalence: note: {len(newer)} RTL files are newer than the netlist, such as {newer[0]}")

        # eqcheck refuses paths through links and inputs in its own folder
        work = Path(os.path.realpath(args.work))
        inputs = work / "in"
        if inputs.exists():
            shutil.rmtree(inputs)
        inputs.mkdir(parents=True)
        for name in ("job.yaml", "eqcheck.out", "eqcheck.log", "report.json", "ref.log"):
            (work / name).unlink(missing_ok=True)

        write_reference(design, args, libraries, inputs)
        findings = read_findings(inputs / "findings.txt")
        for kind, line in findings:
            if kind == "stop":
                raise CheckError(f"gatesyn ref wrote no reference: {line}")
            if kind == "z":
                raise CheckError(f"the reference holds three-state logic, which this job does not compare: {line}")
        dont_care = [line for kind, line in findings if kind in DONT_CARE_KINDS]
        for kind, line in findings:
            print(f"equivalence: finding: {line}")

        text = merge_gate_copies(netlist.read_text())
        (inputs / "net.v").write_text(remove_ports(text, design["top"], args.remove_port))

        write_job(work / "job.yaml", design, args, libraries, hints, bool(dont_care))
        print(f"equivalence: eqcheck on {netlist} in {work}")
        code, verdict = run_eqcheck(work, args.wall)
    except (CheckError, OSError, KeyError, ValueError) as error:
        fail(str(error))

    seconds = time.monotonic() - started
    if code != 0:
        fail(f"eqcheck exited {code} ({EXIT_MEANING.get(code, 'unknown exit')}) after {seconds:.0f} s, "
             f"see {work / 'eqcheck.out'}")
    print(f"equivalence: PASS {netlist.name} in {seconds:.0f} s: {verdict.split(':', 1)[0]}")


if __name__ == "__main__":
    main()
