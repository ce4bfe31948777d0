#!/usr/bin/env python3
"""Scan shift simulation through every chain"""

import argparse
import os
import re
import subprocess
import sys

CHAIN_LIMIT = 500
MARGIN = 100
WINDOW = 200


def fail(message):
    print(f"scan: FAIL {message}", flush=True)
    sys.exit(1)


def read_trace(path):
    """Chain -> length, from the stitching report (chain, position, flop)"""
    if not os.path.exists(path):
        fail(f"chain trace {path} does not exist")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            chain = int(fields[0])
            lengths[chain] = lengths.get(chain, 0) + 1
    if not lengths:
        fail(f"chain trace {path} lists no chain")
    return [lengths[chain] for chain in sorted(lengths)]


def read_ports(path, top):
    """Port name -> (direction, width) of the top module in a netlist"""
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^module {top}\b(.*?)^endmodule", text, re.S | re.M)
    if not found:
        fail(f"{path} has no module {top}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", found.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    return ports


def testbench(top, ports, clock, held, cycles, seed):
    """Verilog bench that drives a random pattern into every scan input and prints both sides each cycle"""
    chains = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  reg {vector}{name} = {held.get(name, 0)};")
        else:
            lines.append(f"  wire {vector}{name};")
    connections = ", ".join(f".{name}({name})" for name in sorted(ports))
    lines += [
        f"  {top} dut ({connections});",
        "  integer cycle;",
        "  integer chain;",
        f"  integer seed = {seed};",
        "  initial begin",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      for (chain = 0; chain < {chains}; chain = chain + 1)",
        "        scan_in[chain] = $random(seed);",
        f"      #5 {clock} = 1;",
        "      #4 $display(\"S %0d %b %b\", cycle, scan_in, scan_out);",
        f"      #1 {clock} = 0;",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def measure(inputs, outputs, cycles):
    """Delay and polarity at which the output repeats the input over the last cycles, or None"""
    start = cycles - WINDOW
    window = outputs[start:]
    if any(bit not in "01" for bit in window):
        return "unknown"
    matches = []
    for delay in range(start + 1):
        shifted = inputs[start - delay:cycles - delay]
        if window == shifted:
            matches.append((delay, False))
        elif window == "".join("1" if bit == "0" else "0" for bit in shifted):
            matches.append((delay, True))
    return matches[0] if len(matches) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--trace", required=True, help="chain trace of the level")
    parser.add_argument("--tile-trace", help="chain trace of the tile, for the tile chains at the top")
    parser.add_argument("--tiles", type=int, default=0)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    level = arguments.top

    # Read expected lengths, level chains first
    expected = read_trace(arguments.trace)
    print(f"scan: {level}: {len(expected)} chains in {arguments.trace}, lengths {' '.join(map(str, expected))}", flush=True)
    if arguments.tiles:
        tile_lengths = read_trace(arguments.tile_trace)
        print(f"scan: {level}: {arguments.tiles} tiles of {len(tile_lengths)} chains in {arguments.tile_trace}", flush=True)
        expected += tile_lengths * arguments.tiles

    # Check the scan ports against the traces
    for path in arguments.netlist:
        if not os.path.exists(path):
            fail(f"netlist {path} does not exist")
    ports = read_ports(arguments.netlist[0], arguments.top)
    for name in ("scan_in", "scan_out", arguments.clock):
        if name not in ports:
            fail(f"{level} has no port {name}")
    if ports["scan_in"][1] != len(expected) or ports["scan_out"][1] != len(expected):
        fail(f"{level} has {ports['scan_in'][1]} scan inputs and {ports['scan_out'][1]} scan outputs for {len(expected)} traced chains")

    # Write and compile the testbench
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value)
    cycles = max(expected) + MARGIN + WINDOW
    os.makedirs(arguments.work, exist_ok=True)
    bench = os.path.join(arguments.work, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(arguments.top, ports, arguments.clock, held, cycles, arguments.seed))
    program = os.path.join(arguments.work, "scan_shift.vvp")
    print(f"scan: {level}: compiling {' '.join(arguments.netlist)} with {len(arguments.models)} model files", flush=True)
    compiled = subprocess.run(["iverilog", "-g2005", "-o", program, "-s", "scan_shift_tb", bench]
                              + arguments.models + arguments.netlist, capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        fail(f"{level}: iverilog could not compile the netlist")

    # Shift with scan_en held high
    print(f"scan: {level}: shifting {cycles} cycles, holding {', '.join(arguments.hold) or 'nothing'}", flush=True)
    log_path = os.path.join(arguments.work, "scan_shift.log")
    with open(log_path, "w") as log:
        ran = subprocess.run(["vvp", "-n", program], stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if ran.returncode != 0:
        fail(f"{level}: vvp stopped with status {ran.returncode}, see {log_path}")
    inputs = [""] * len(expected)
    outputs = [""] * len(expected)
    rows = 0
    with open(log_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0] != "S":
                continue
            rows += 1
            for chain in range(len(expected)):
                inputs[chain] += fields[2][-1 - chain]
                outputs[chain] += fields[3][-1 - chain]
    if rows != cycles:
        fail(f"{level}: the simulation printed {rows} of {cycles} cycles, see {log_path}")

    # Check length, trace and inversion of each chain
    failures = 0
    for chain, length in enumerate(expected):
        found = measure(inputs[chain], outputs[chain], cycles)
        if found == "unknown":
            print(f"scan: chain {chain}: FAIL, scan_out[{chain}] is unknown or floating after {cycles - WINDOW} cycles")
            failures += 1
            continue
        if found is None:
            print(f"scan: chain {chain}: FAIL, scan_out[{chain}] does not follow scan_in[{chain}] within {cycles - WINDOW} cycles (trace says {length})")
            failures += 1
            continue
        delay, inverted = found
        measured = delay + 1
        problems = []
        if measured != length:
            problems.append(f"trace says {length}")
        if measured > CHAIN_LIMIT:
            problems.append(f"over {CHAIN_LIMIT}")
        if inverted != bool(measured % 2):
            problems.append(f"output {'inverted' if inverted else 'not inverted'} after {measured} inverting stages")
        verdict = "FAIL, " + ", ".join(problems) if problems else "ok"
        print(f"scan: chain {chain}: {measured} flops, {'inverted' if inverted else 'not inverted'}: {verdict}")
        failures += bool(problems)

    if failures:
        fail(f"{level}: {failures} of {len(expected)} chains")
    print(f"scan: PASS {level}: {len(expected)} chains, longest {max(expected)} flops, every stage inverts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
