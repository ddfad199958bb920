#!/usr/bin/env python3
"""Scan shift and capture simulation of the final netlist in Icarus."""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from scan_sim import CLOCK_GATE, physical_shells  # noqa: E402
from gate_netlist import kit_folder, plain_netlist, plain_sdf, sram_models, timed_models  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_gate_tb.sv")


# Standard cells from the Liberty, whose flops update after every clock edge
# of the time step has been seen, for the zero-delay run. Pads and SRAMs keep
# the kit's functional models, which hold no state that a clock race can lose.
def zero_delay_models(netlist, folder):
    kit = kit_folder()
    cells = os.path.join(folder, "cells.v")
    liberty = f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                   check=True)
    gate = os.path.join(folder, "clock_gate.v")
    with open(gate, "w") as out:
        out.write(CLOCK_GATE)
    models = [cells, gate, f"{kit}/sg13g2_io/verilog/sg13g2_io.v"] + sram_models()
    return models + [physical_shells(netlist, models, folder)]


def simulate(args):
    with open(args.chains) as source:
        definitions = json.load(source)
    lengths = [chain["length"] for chain in definitions["chains"]]
    if len(lengths) != 8:
        sys.exit(f"gate_scan: {len(lengths)} chains in {args.chains}, the bench drives 8")
    os.makedirs(args.folder, exist_ok=True)
    length_file = os.path.join(args.folder, "chain_lengths.txt")
    with open(length_file, "w") as out:
        out.write("\n".join(str(length) for length in lengths) + "\n")
    print(f"gate_scan: chains of {lengths} flops")

    netlist, names = plain_netlist(args.netlist, args.folder, "gate_scan")
    image = os.path.join(args.folder, "sim.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_gate_tb"]
    if args.sdf:
        if not os.path.isfile(args.sdf):
            sys.exit(f"gate_scan: no SDF {args.sdf}")
        sdf = plain_sdf(args.sdf, names, args.folder, "gate_scan")
        models = timed_models(netlist, args.folder)
        command += ["-gspecify", "-ginterconnect", f"-T{args.delays}"]
    else:
        models = zero_delay_models(netlist, args.folder)
        command += ["-DFUNCTIONAL"]
    command += [BENCH, netlist] + models
    build = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.folder, "build.log"), "w") as log:
        log.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stderr[-3000:])
        sys.exit("gate_scan: iverilog failed")

    plusargs = [f"+chains={length_file}", f"+seed={args.seed}", f"+patterns={args.patterns}",
                f"+least_delay={args.least_delay}"]
    if args.shift:
        plusargs.append("+shift")
    if args.sdf:
        plusargs.append(f"+sdf={sdf}")
    capture_log = os.path.join(args.folder, "strobes.txt")
    if args.patterns:
        plusargs.append(f"+log={capture_log}")
    log_path = os.path.join(args.folder, "sim.log")
    with open(log_path, "w") as log:
        try:
            returncode = subprocess.run(["vvp", "-n", image] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            returncode = None
    with open(log_path) as log:
        output = log.read()
    if returncode is None:
        output += f"gate_scan: time-out after {args.timeout} s\n"

    annotation = [line for line in output.splitlines() if re.search(r"SDF (ERROR|WARNING)|^ERROR|^Error", line)]
    for line in annotation[:20]:
        print(line)
    for line in output.splitlines():
        if line.startswith(("scan_gate", "MISMATCH", "FAIL", "SCAN GATE", "gate_scan")):
            print(line)
    if annotation:
        sys.exit(f"gate_scan: {len(annotation)} messages from the SDF annotation")
    if returncode != 0 or "SCAN GATE PASS" not in output:
        sys.exit("gate_scan: simulation failed")


# Strobe logs of the capture runs, line by line against the zero-delay one
def compare(args):
    with open(args.chains) as source:
        longest = max(chain["length"] for chain in json.load(source)["chains"])
    cycles = (args.patterns + 1) * longest + args.patterns
    with open(args.golden) as source:
        golden = source.read().splitlines()
    if len(golden) != cycles:
        sys.exit(f"gate_scan: {args.golden} has {len(golden)} strobes, expected {cycles}")
    unknown = sum(line.split(" ", 2)[2].count("x") for line in golden)
    failed = False
    for path in args.logs:
        with open(path) as source:
            lines = source.read().splitlines()
        different = [index for index, (left, right) in enumerate(zip(golden, lines)) if left != right]
        print(f"gate_scan: {path}: {len(lines)} strobes, {len(different)} differ from the zero-delay run")
        for index in different[:10]:
            print(f"  zero delay: {golden[index]}")
            print(f"  with SDF:   {lines[index]}")
        if len(lines) != len(golden) or different:
            failed = True
    print(f"gate_scan: {unknown} unknown bits in the zero-delay strobes")
    if failed:
        sys.exit("gate_scan: capture differs")
    print("SCAN CAPTURE MATCH")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run")
    run.add_argument("--netlist", required=True)
    run.add_argument("--chains", required=True, help="scan_chains.json of the same layout")
    run.add_argument("--folder", required=True)
    run.add_argument("--shift", action="store_true", help="flush and walking one through every chain")
    run.add_argument("--patterns", type=int, default=0, help="random capture patterns after the shift test")
    run.add_argument("--sdf", help="SDF file; without it the run has zero delay")
    run.add_argument("--delays", choices=["min", "typ", "max"], default="max")
    run.add_argument("--least-delay", type=float, default=0.0,
                     help="smallest clock to scan-out delay in ns that shows the SDF in effect")
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--timeout", type=int, default=2700, help="seconds for the simulation")

    check = commands.add_parser("compare")
    check.add_argument("--chains", required=True)
    check.add_argument("--patterns", type=int, required=True)
    check.add_argument("golden")
    check.add_argument("logs", nargs="+")

    args = parser.parse_args()
    if args.command == "run":
        simulate(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
