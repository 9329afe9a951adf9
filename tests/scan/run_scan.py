#!/usr/bin/env python3
# ============================================================================
# run_scan.py  Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from netlist import KIT, DEFAULT_LIBERTY, CheckError, Design  # noqa: E402

DEFAULT_NETLIST = os.path.join(ROOT, "build", "flow", "final.v")
MODEL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
GATE_MODEL = os.path.join(ROOT, "tests", "models", "sg13g2_slgcp_1.v")
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
]
SHIFT_PERIOD_NS = 40


def say(text):
    print(text, flush=True)


# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------
def reach(design, root, inverted, seen):
    """Scan inputs and output ports that a net reaches through buffers and inverters."""
    if root in seen:
        return []
    seen.add(root)
    hits = []
    for bit, direction in design.ports.get(root, []):
        if direction == "output" and bit.startswith("scan_out["):
            hits.append(("port", bit, inverted))
    for leaf, pin in design.loads.get(root, []):
        cell = design.cells.get(leaf[1])
        if cell is None:
            continue
        if cell.scan and pin == cell.scan.get("in"):
            hits.append(("flop", leaf, inverted))
            continue
        through = cell.passes()
        if through and pin == through[0]:
            for output in cell.outputs:
                output_root = design.pin_root(leaf, output)
                if output_root:
                    hits.extend(reach(design, output_root, inverted != through[1], seen))
    return hits


def trace_chain(design, index, placed):
    start = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    root = design.nets.find(start)
    if root not in design.ports:
        raise CheckError(f"no port {start}")
    flops = []
    hits = reach(design, root, False, set())
    while True:
        where = flops[-1][0] if flops else start
        if not hits:
            raise CheckError(f"chain {index} stops after {len(flops)} flops at {where}: no scan input or {end} follows")
        if len(hits) > 1:
            names = ", ".join(hit[1] if hit[0] == "port" else hit[1][0] for hit in hits[:4])
            raise CheckError(f"chain {index} branches after {where} to {names}")
        kind, target, inverted = hits[0]
        if kind == "port":
            if target != end:
                raise CheckError(f"chain {index} ends at {target}, not at {end}")
            return flops, inverted
        if target[0] in placed:
            raise CheckError(f"chain {index} reaches {target[0]}, which chain {placed[target[0]]} holds already")
        placed[target[0]] = index
        flops.append(target)
        cell = design.cells[target[1]]
        hits = []
        seen = set()
        for output in cell.outputs:
            output_root = design.pin_root(target, output)
            if output_root:
                hits.extend(reach(design, output_root, inverted != cell.inverted(output), seen))


def check_structure(design, chains):
    placed = {}
    traced = []
    for index in range(chains):
        flops, inverted = trace_chain(design, index, placed)
        traced.append((flops, inverted))

    faults = []
    scan_flops = 0
    plain_flops = []
    gates = 0
    for leaf in design.leaves:
        cell = design.cells.get(leaf[1])
        if cell is None:
            continue
        if cell.scan:
            scan_flops += 1
            if leaf[0] not in placed:
                faults.append(f"scan flop {leaf[0]} is on no chain")
            enable = design.pin_root(leaf, cell.scan["enable"])
            if enable is None or design.source(enable) != ("scan_en", False):
                faults.append(f"scan flop {leaf[0]}: {cell.scan['enable']} does not follow scan_en")
        elif cell.sequential == "flop":
            plain_flops.append(leaf[0])
        if cell.gate_test:
            gates += 1
            test = design.pin_root(leaf, cell.gate_test)
            if test is None or design.source(test) != ("scan_en", False):
                faults.append(f"clock gate {leaf[0]}: {cell.gate_test} does not follow scan_en")
    for name in plain_flops:
        faults.append(f"flop {name} has no scan input")
    return traced, scan_flops, gates, faults


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def run(command, log, seconds, cwd=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds, cwd=cwd)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {seconds} s, see {log}")
    if result.returncode != 0:
        with open(log) as output:
            lines = [line.rstrip() for line in output if "error" in line.lower()]
        for line in lines[:5]:
            say(f"  {line}")
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")


def layout_views():
    """Technology and cell views of the layout flow, as its settings export them."""
    if os.environ.get("TECH_LEF") and os.environ.get("CELL_LEFS"):
        return [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split()]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    return [
        os.path.join(platform, "sg13g2_tech.lef"),
        os.path.join(platform, "sg13g2_stdcell.lef"),
        os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
    ]


def netlist_of_def(definition, build, seconds):
    """Verilog of a placed or routed DEF, written by OpenROAD."""
    netlist = os.path.join(build, "from_def.v")
    lefs = layout_views()
    for lef in lefs:
        if not os.path.isfile(lef):
            raise CheckError(f"missing {lef}")
    script = os.path.join(build, "from_def.tcl")
    with open(script, "w") as output:
        output.writelines(f"read_lef {lef}\n" for lef in lefs)
        output.write(f"read_def {os.path.abspath(definition)}\nwrite_verilog {netlist}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-exit", "-no_init", script], os.path.join(build, "from_def.log"), seconds)
    if not os.path.isfile(netlist):
        raise CheckError(f"no netlist from {definition}, see {build}/from_def.log")
    return netlist


def cell_models(build, seconds):
    models = os.path.join(build, "cells.v")
    if not os.path.isfile(MODEL_LIBERTY):
        raise CheckError(f"missing {MODEL_LIBERTY}")
    script = f"read_liberty -ignore_miss_func -ignore_miss_dir {MODEL_LIBERTY}; write_verilog -noattr {models}"
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(os.path.join(build, "models.log"), "w") as output:
        try:
            result = subprocess.run(["yosys", "-q", "-p", script], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=seconds, env=environment)
        except FileNotFoundError:
            raise CheckError("yosys not found")
        except subprocess.TimeoutExpired:
            raise CheckError("cell models timed out")
    if result.returncode != 0 or not os.path.isfile(models):
        raise CheckError(f"cell models failed, see {build}/models.log")
    return models


def inject_fault(netlist, copy, fault, design, traced):
    """Copies the netlist with one known fault, for the check's own failing case."""
    text = open(netlist).read()
    if fault == "clock":
        flops, _ = traced[len(traced) // 2]
        leaf = flops[len(flops) // 2]
        path, cell_name, _ = leaf
        name = "\\" + path + " " if re.search(r"[^\w]", path) else path
        match = re.search(re.escape(cell_name) + r"\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        if not match:
            raise CheckError(f"fault: cannot find {path} in the netlist text")
        body = re.sub(r"\.CLK\s*\([^()]*\)", ".CLK(1'b0)", match.group(1))
        text = text[:match.start(1)] + body + text[match.end(1):]
        say(f"fault: {path} of chain {len(traced) // 2} has its clock pin tied low")
    elif fault == "gate":
        pins = {cell.name: cell.gate_test for cell in design.cells.values() if cell.gate_test}
        count = 0
        for cell_name, pin in pins.items():
            pattern = re.compile(re.escape(cell_name) + r"\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S)
            pieces = []
            last = 0
            for match in pattern.finditer(text):
                body = re.sub(r"\." + pin + r"\s*\([^()]*\)", f".{pin}(1'b0)", match.group(2))
                pieces.append(text[last:match.start(2)] + body)
                last = match.end(2)
                count += 1
            text = "".join(pieces) + text[last:]
        say(f"fault: the test enable of {count} clock gates is tied low")
    else:
        raise CheckError(f"unknown fault {fault}")
    with open(copy, "w") as output:
        output.write(text)
    return copy


def write_bench(build, design, chains, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    connections = []
    for name in design.top.ports:
        width = len(design.top.bits(name))
        bus = f"[{width - 1}:0] " if name in design.top.ranges else ""
        kind = "wire " if design.top.direction.get(name) == "output" else "logic"
        lines.append(f"    {kind} {bus}{name};")
        connections.append(f"        .{name}({name})")
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in design.top.ports:
            raise CheckError(f"top has no port {name}")
    inputs = [name for name in design.top.ports
              if design.top.direction.get(name) == "input" and name not in ("clk", "scan_en", "scan_in")]
    lines += [
        "",
        f"    {design.top.name} dut (",
        ",\n".join(connections),
        "    );",
        "",
        f"    logic [{chains - 1}:0] pattern [0:{cycles - 1}];",
        "    integer observed;",
        "",
        "    initial begin",
        "        clk = 1'b0;",
        f"        forever #{SHIFT_PERIOD_NS / 2} clk = ~clk;",
        "    end",
        "",
        "    // Shift mode throughout; scan_in changes at the falling edge",
        "    initial begin",
        '        $readmemh("pattern.hex", pattern);',
        '        observed = $fopen("observed.hex", "w");',
        "        scan_en = 1'b1;",
    ]
    lines += [f"        {name} = '0;" for name in inputs]
    lines += [
        "        scan_in = pattern[0];",
        f"        for (int cycle = 1; cycle <= {cycles}; cycle++) begin",
        "            @(negedge clk);",
        '            $fwrite(observed, "%h\\n", scan_out);',
        f"            if (cycle < {cycles}) scan_in = pattern[cycle];",
        "        end",
        "        $fclose(observed);",
        '        $display("SHIFT DONE");',
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(os.path.join(build, "scan_tb.sv"), "w") as output:
        output.write("\n".join(lines))


def patterns(traced, cycles, seed):
    """Per chain: alternating bits to fill it, then random bits, then zeros."""
    generator = random.Random(seed)
    streams = []
    for flops, _ in traced:
        length = len(flops)
        stream = [index % 2 for index in range(length)]
        stream += [generator.randint(0, 1) for _ in range(length)]
        stream += [0] * (cycles - len(stream))
        streams.append(stream)
    return streams


def compare(traced, streams, observed):
    """Bit k of the stream of a chain of length L must appear after edge k + L."""
    faults = []
    for index, ((flops, inverted), stream) in enumerate(zip(traced, streams)):
        length = len(flops)
        seen = [(word >> index) & 1 for word in observed]
        errors = {"alternating": 0, "random": 0, "zeros": 0}
        first = None
        for cycle in range(length, len(stream)):
            expected = stream[cycle - length] ^ int(inverted)
            if seen[cycle - 1] != expected:
                section = "alternating" if cycle - length < length else "random" if cycle - length < 2 * length else "zeros"
                errors[section] += 1
                if first is None:
                    first = cycle
        if first is None:
            continue
        measured = None
        for delay in range(1, len(stream) - 2 * length + 1):
            window = range(length + delay, 2 * length + delay)
            if all(seen[cycle - 1] == stream[cycle - delay] ^ int(inverted) for cycle in window):
                measured = delay
                break
        text = ", ".join(f"{count} {name}" for name, count in errors.items() if count)
        length_text = f"its random bits come out after {measured} edges" if measured else "its random bits never come out whole"
        faults.append(f"chain {index} ({length} flops): mismatches {text}; first after edge {first}; {length_text}")
    return faults


def simulate(args, design, traced, build):
    netlist = args.netlist
    if args.fault:
        netlist = inject_fault(netlist, os.path.join(build, "faulty.v"), args.fault, design, traced)
    longest = max(len(flops) for flops, _ in traced)
    cycles = 3 * longest + 2
    streams = patterns(traced, cycles, args.seed)
    with open(os.path.join(build, "pattern.hex"), "w") as output:
        for cycle in range(cycles):
            word = sum(stream[cycle] << index for index, stream in enumerate(streams))
            output.write(f"{word:x}\n")
    write_bench(build, design, len(traced), cycles)

    started = time.time()
    sources = [cell_models(build, args.time_limit), GATE_MODEL]
    cell_names = {leaf[1] for leaf in design.leaves}
    if any(name.startswith("RM_IHPSG13_1P") for name in cell_names):
        sources += SRAM_MODELS
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"missing {source}")
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
        "-j", str(args.threads), "--build-jobs", str(args.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-UNOPTFLAT",
        "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH",
        "--x-initial", "unique", "--x-assign", "unique", "-O1",
        # The shift runs for seconds, so the compiler's time goes to the build
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "--top-module", "scan_tb", "--Mdir", os.path.join(build, "obj"), "-o", "scan",
        os.path.join(build, "scan_tb.sv"), netlist, *sources,
    ]
    run(command, os.path.join(build, "build.log"), args.time_limit)
    say(f"built in {time.time() - started:.0f} s")

    started = time.time()
    observed_file = os.path.join(build, "observed.hex")
    if os.path.exists(observed_file):
        os.remove(observed_file)
    run([os.path.join(build, "obj", "scan"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        os.path.join(build, "run.log"), args.time_limit, cwd=build)
    if "SHIFT DONE" not in open(os.path.join(build, "run.log")).read():
        raise CheckError(f"the shift did not finish, see {build}/run.log")
    observed = [int(line, 16) for line in open(observed_file) if line.strip()]
    if len(observed) != cycles:
        raise CheckError(f"{len(observed)} of {cycles} cycles observed")
    say(f"shifted {cycles} cycles at {SHIFT_PERIOD_NS} ns in {time.time() - started:.0f} s")
    return compare(traced, streams, observed)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def time_out(number, frame):
    raise CheckError("time limit reached")


def main():
    parser = argparse.ArgumentParser(description="Shifts patterns through every scan chain of a stitched netlist.")
    parser.add_argument("netlist", nargs="?", default=DEFAULT_NETLIST, help="scan-stitched netlist, Verilog or DEF (default: build/flow/final.v)")
    parser.add_argument("--chains", type=int, default=8, help="scan chains (default 8)")
    parser.add_argument("--lib", action="append", help="Liberty for the chain trace (default: the kit's slow cells and SRAM)")
    parser.add_argument("--top", help="top module (default: the one module that no other instantiates)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random pattern and the start state")
    parser.add_argument("--fault", choices=["clock", "gate"],
                        help="simulate a copy with a known fault: one flop's clock pin tied low, or the clock gates' test enables tied low")
    parser.add_argument("--build", default="/var/cache/pde-build/checks/scan", help="build folder")
    parser.add_argument("--threads", type=int, default=4, help="build threads (default 4)")
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds for the whole check (default 3600)")
    args = parser.parse_args()
    signal.signal(signal.SIGALRM, time_out)
    signal.alarm(args.time_limit)

    if not os.path.isfile(args.netlist):
        raise CheckError(f"no netlist at {args.netlist}")
    say(f"netlist {args.netlist}")
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    if args.netlist.endswith(".def"):
        args.netlist = netlist_of_def(args.netlist, args.build, args.time_limit)
    design = Design(args.netlist, args.lib or DEFAULT_LIBERTY, args.top)
    traced, scan_flops, gates, faults = check_structure(design, args.chains)
    lengths = [len(flops) for flops, _ in traced]
    say(f"chains: {' '.join(str(length) for length in lengths)} flops ({sum(lengths)} of {scan_flops} scan flops), "
        f"{gates} clock gates")
    inverted = [str(index) for index, (_, flag) in enumerate(traced) if flag]
    if inverted:
        say(f"chains that invert: {' '.join(inverted)}")
    if min(lengths) == 0:
        faults.append("a chain holds no flop")

    faults += simulate(args, design, traced, args.build)

    if faults:
        for fault in faults[:20]:
            say(f"  {fault}")
        if len(faults) > 20:
            say(f"  and {len(faults) - 20} more")
        say(f"SCAN FAIL {len(faults)} faults")
        return 1
    say(f"SCAN PASS {len(lengths)} chains, each passes an alternating and a random pattern")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"SCAN FAIL {error}")
        sys.exit(1)
    except Exception as error:
        say(f"SCAN FAIL {type(error).__name__}: {error}")
        sys.exit(1)
