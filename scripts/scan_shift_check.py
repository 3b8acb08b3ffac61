#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SHIFT_PERIOD_NS = 10
TAIL_CYCLES = 256

INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")


def liberty_files(platform):
    files = []
    for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("RVT", "LVT", "SLVT"):
            found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{family}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise RuntimeError(f"expected one {family} {flavour} SS Liberty file, found {len(found)}")
            files += found
    return files


def read_netlist(path, top):
    ports = {}
    cells = {}
    flops = set()
    in_top = False
    text = path.read_text()
    for line in text.splitlines():
        if line.startswith("module "):
            in_top = line.split()[1].split("(")[0] == top
            continue
        if not in_top:
            continue
        match = PORT.match(line)
        if match:
            direction, high, low, name = match.groups()
            ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
            cell, name, rest = match.groups()
            unconnected = rest.strip().startswith(")")
            cells.setdefault(cell, []).append(unconnected)
            if cell.startswith("SDFH"):
                flops.add(name.lstrip("\\"))
    if not ports:
        raise RuntimeError(f"module {top} not found in {path}")
    return ports, cells, flops


def testbench(top, ports, cycles, pattern_file):
    scan_width = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  logic [{scan_width - 1}:0] pattern [0:{cycles - 1}];")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
        connections.append(f"    .{name}({name})")
    driven = [name for name, (direction, _) in sorted(ports.items())
              if direction == "input" and name not in ("clk", "axil_clk", "scan_en", "scan_in")]
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", ""]
    lines += ["  initial begin", f'    $readmemh("{pattern_file}", pattern);']
    lines += [f"    {name} = '0;" for name in driven]
    lines += [
        "    clk = 0;",
        "    axil_clk = 0;",
        "    scan_en = 1;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        f"      #({SHIFT_PERIOD_NS / 4});",
        '      $display("SHIFT %0d %h", cycle, scan_out);',
        f"      #({SHIFT_PERIOD_NS / 4});",
        "      clk = 1;",
        "      axil_clk = 1;",
        f"      #({SHIFT_PERIOD_NS / 2});",
        "      clk = 0;",
        "      axil_clk = 0;",
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        raise RuntimeError(f"{command[0]} failed (see {log}):\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--work", type=Path, default=PROJECT / "build" / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    design = json.loads((PROJECT / "design.json").read_text())
    top = design["top"]
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / design["platform"]
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    record = json.loads(arguments.chains.read_text())["chains"]
    ports, cells, flops = read_netlist(arguments.netlist, top)
    for port in ("clk", "axil_clk", "scan_en", "scan_in", "scan_out"):
        if port not in ports:
            raise RuntimeError(f"the netlist has no port {port}")
    if ports["scan_in"][1] != len(record) or ports["scan_out"][1] != len(record):
        raise RuntimeError(f"{len(record)} chains recorded for {ports['scan_in'][1]} scan_in bits")

    # every scan flop of the netlist in exactly one recorded chain
    recorded = {}
    for chain in record:
        if chain["length"] != len(chain["flops"]) or chain["inverted"] != chain["length"] % 2:
            raise RuntimeError(f"chain {chain['index']}: the record contradicts itself")
        for name in chain["flops"]:
            recorded.setdefault(name.replace("\\", ""), []).append(chain["index"])
    doubled = sorted(name for name, chains in recorded.items() if len(chains) > 1)
    missing = sorted(flops - set(recorded))
    extra = sorted(set(recorded) - flops)
    if doubled or missing or extra:
        for label, names in (("in two chains", doubled), ("in no chain", missing), ("not in the netlist", extra)):
            if names:
                print(f"{len(names)} scan flops {label}, first {names[:3]}")
        print("SCAN SHIFT FAIL")
        return 1

    # cell models from Liberty, the clock gate from the project's own model
    # read_liberty skips the ICG cells, whose latch is a statetable; cells
    # without a single connection (taps) become empty modules.
    models = work / "cells.v"
    liberty = liberty_files(platform)
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
    run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {models}"], work / "cells.log")
    macros = work / "macros.v"
    commands = "".join(f"read_liberty -lib {platform / 'lib' / 'NLDM' / (name + '.lib')}; " for name in design["macros"])
    run(["yosys", "-q", "-p", commands + f"write_verilog -noattr -blackboxes {macros}"], work / "macros.log")
    modelled = set(re.findall(r"^module\s+(\w+)", models.read_text() + macros.read_text(), re.M))
    sources = [models, macros]
    stubs = []
    for cell, unconnected in sorted(cells.items()):
        if cell in modelled:
            continue
        own = PROJECT / "tb" / "models" / f"{cell}.sv"
        if own.is_file():
            sources.append(own)
        elif all(unconnected):
            stubs.append(f"module {cell};\nendmodule\n")
        else:
            raise RuntimeError(f"no model for cell {cell}")
    stub_file = work / "stubs.v"
    stub_file.write_text("".join(stubs))
    sources.append(stub_file)

    # pseudo-random pattern on every scan_in bit
    longest = max(chain["length"] for chain in record)
    cycles = longest + TAIL_CYCLES
    generator = random.Random(arguments.seed)
    width = len(record)
    pattern = [generator.getrandbits(width) for _ in range(cycles)]
    pattern_file = work / "pattern.hex"
    pattern_file.write_text("".join(f"{word:0{(width + 3) // 4}x}\n" for word in pattern))
    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(top, ports, cycles, pattern_file))

    # build and shift
    build = work / "obj"
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--top-module", "scan_shift_tb", "--Mdir", str(build), "-j", str(arguments.threads),
         "-o", "scan_shift", str(bench), str(arguments.netlist)] + [str(path) for path in sources],
        work / "verilator.log")
    run([str(build / "scan_shift")], work / "shift.log")

    samples = {}
    done = False
    for line in (work / "shift.log").read_text().splitlines():
        if line.startswith("SHIFT DONE"):
            done = True
        elif line.startswith("SHIFT "):
            _, cycle, value = line.split()
            if re.fullmatch(r"[0-9a-f]+", value) is None:
                raise RuntimeError(f"scan_out is not a number at cycle {cycle}: {value}")
            samples[int(cycle)] = int(value, 16)
    if not done or len(samples) != cycles:
        raise RuntimeError(f"the simulation ended early ({len(samples)} of {cycles} cycles)")

    # scan_out[i] at cycle t is scan_in[i] of cycle t - length, inverted for odd lengths
    failures = 0
    for chain in record:
        index = chain["index"]
        entered = [(word >> index) & 1 for word in pattern]
        seen = [(samples[cycle] >> index) & 1 for cycle in range(cycles)]

        def wrong(length, inverted):
            return sum(seen[cycle] != entered[cycle - length] ^ inverted for cycle in range(length, cycles))

        errors = wrong(chain["length"], chain["inverted"])
        checked = cycles - chain["length"]
        if errors == 0:
            print(f"chain {index:2d} {chain['clock']:8s} length {chain['length']:4d} inverted {chain['inverted']}: "
                  f"PASS, {checked} bits")
            continue
        failures += 1
        fits = [(length, inverted) for length in range(0, cycles - TAIL_CYCLES // 2) for inverted in (0, 1)
                if wrong(length, inverted) == 0]
        if fits:
            found = ", ".join(f"length {length} inverted {inverted}" for length, inverted in fits)
            print(f"chain {index:2d} {chain['clock']:8s} length {chain['length']:4d} inverted {chain['inverted']}: "
                  f"FAIL, {errors} of {checked} bits wrong; the chain shifts as {found}")
        else:
            print(f"chain {index:2d} {chain['clock']:8s} length {chain['length']:4d} inverted {chain['inverted']}: "
                  f"FAIL, {errors} of {checked} bits wrong; no length and inversion fits")

    total = sum(chain["length"] for chain in record)
    print(f"{len(record)} chains, {total} scan flops, {cycles} shift cycles, seed {arguments.seed}")
    print("SCAN SHIFT PASS" if failures == 0 else f"SCAN SHIFT FAIL ({failures} chains)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        print(f"scan_shift_check: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
