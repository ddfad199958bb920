#!/usr/bin/env python3
"""Scan shift and capture simulation of the final netlist in Icarus."""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from scan_sim import CLOCK_GATE, physical_shells  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_gate_tb.sv")
SRAMS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist",
         "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]


# Icarus splits an SDF path at every dot, escaped or not, so it cannot find
# an instance such as \u_core.u_dpll.phase[3]$_DFF_PN0_ . The simulations
# therefore run on a copy of the netlist and SDF in which every escaped
# instance name is replaced by a plain one, with each character outside
# [A-Za-z0-9_] turned into an underscore. Instances with no connection
# (fillers, corners, supply pads) are left out, since they have no function.
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\((.*)$")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")


def plain_netlist(netlist, folder):
    with open(netlist) as source:
        lines = source.read().splitlines()
    taken = set()
    for line in lines:
        taken.update(IDENTIFIER.findall(line))
    names = {}
    kept = []
    dropped = 0
    for line in lines:
        match = INSTANCE.match(line)
        if match and match.group(2) not in ("module", "input", "output", "wire", "inout", "assign"):
            if match.group(4).strip() == ");":
                dropped += 1
                continue
            name = match.group(3)
            if name.startswith("\\"):
                plain = re.sub(r"[^A-Za-z0-9_]", "_", name[1:])
                while plain in taken:
                    plain += "_"
                taken.add(plain)
                names[name[1:]] = plain
                line = f"{match.group(1)}{match.group(2)} {plain} ({match.group(4)}"
        kept.append(line)
    copy = os.path.join(folder, "netlist.v")
    with open(copy, "w") as out:
        out.write("\n".join(kept) + "\n")
    print(f"gate_scan: {len(names)} instances renamed, {dropped} without connections left out")
    return copy, names


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def plain_pin(path, names):
    divider = max((index for index, char in enumerate(path) if char == "." and path[index - 1] != "\\"),
                  default=-1)
    if divider < 0:
        return path
    instance = unescape(path[:divider])
    return names.get(instance, instance) + path[divider:]


# More of the SDF copy is changed for Icarus. Its parser stops at an IOPATH to
# one bit of a bus, so the SRAM read paths are merged into one path per bus
# with the extremes of its bits. It finds no path for a wire that ends on a
# top-level port or on the inout pad pin, so the nets between port, bond pad
# and pad cell lose their 0.2 to 0.3 ns of wire delay. The kit's tri-state pad
# model has no path from c2p_en, so that delay is left out as well. Wires under
# 5 ps round to zero at the bench's precision and are dropped, because Icarus
# spent about 9 minutes reading the 85,000 wires. Icarus evaluates no timing
# check, so the TIMINGCHECK blocks are left out.
#
# The SRAM models also drive the read data 1 ns after A_BIST_CLK (B_BIST_CLK),
# a path that the Liberty does not time. The netlist ties that pin to the
# functional clock net, so the placeholder let the read data of a capture edge
# reach flops clocked more than 1 ns after their SRAM. The BIST clock path
# therefore gets the functional clock's read delay.
TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")
BIT_PATH = re.compile(r"^\s*\(IOPATH (\S+) (\w+)\[\d+\] (.*)\)$")


def merge_triples(triples):
    low = min(float(triple[0]) for triple in triples)
    high = max(float(triple[2]) for triple in triples)
    return f"({low:.4f}::{high:.4f})"


def plain_sdf(sdf, names, folder):
    copy = os.path.join(folder, "netlist.sdf")
    missing = 0
    dropped_pads = 0
    dropped_wires = 0
    bus_paths = {}
    in_check = False
    with open(sdf) as source, open(copy, "w") as out:
        for line in source:
            stripped = line.strip()
            indent = line[:len(line) - len(line.lstrip())]
            if in_check:
                in_check = stripped != ")"
                continue
            if stripped == "(TIMINGCHECK":
                in_check = True
                continue
            if stripped.startswith("(IOPATH c2p_en pad "):
                continue
            match = BIT_PATH.match(line)
            if match:
                key = (indent, match.group(1), match.group(2))
                bus_paths.setdefault(key, []).append(TRIPLE.findall(match.group(3)))
                continue
            for (path_indent, start, end), delays in bus_paths.items():
                rise = merge_triples([delay[0] for delay in delays])
                fall = merge_triples([delay[1] for delay in delays])
                out.write(f"{path_indent}(IOPATH {start} {end} {rise} {fall})\n")
                if re.fullmatch(r"[AB]_CLK", start):
                    out.write(f"{path_indent}(IOPATH {start[0]}_BIST_CLK {end} {rise} {fall})\n")
            bus_paths = {}
            if stripped.startswith("(INSTANCE ") and stripped.endswith(")"):
                instance = unescape(stripped[len("(INSTANCE "):-1])
                if "\\" in stripped and instance not in names:
                    missing += 1
                line = f"{indent}(INSTANCE {names.get(instance, instance)})\n"
            elif stripped.startswith("(INTERCONNECT "):
                fields = stripped.split(" ")
                if any("." not in field or field.endswith(".pad") for field in fields[1:3]):
                    dropped_pads += 1
                    continue
                if all(float(value) < 0.005 for triple in TRIPLE.findall(stripped) for value in triple if value):
                    dropped_wires += 1
                    continue
                fields[1] = plain_pin(fields[1], names)
                fields[2] = plain_pin(fields[2], names)
                line = indent + " ".join(fields) + "\n"
            out.write(line)
    if missing:
        sys.exit(f"gate_scan: {missing} SDF instances are not in the netlist")
    print(f"gate_scan: {dropped_pads} wires at the pads and {dropped_wires} under 5 ps left out of the SDF copy")
    return copy


def kit_folder():
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")


def sram_models():
    return [os.path.join(kit_folder(), "sg13g2_sram", "verilog", f"{name}.v") for name in SRAMS]


# The kit's models with their specify blocks, for the runs with SDF
def timed_models(netlist, folder):
    kit = kit_folder()
    models = [
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        f"{kit}/sg13g2_io/verilog/sg13g2_io.v",
    ] + sram_models()
    return models + [physical_shells(netlist, models, folder)]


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

    netlist, names = plain_netlist(args.netlist, args.folder)
    image = os.path.join(args.folder, "sim.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_gate_tb"]
    if args.sdf:
        if not os.path.isfile(args.sdf):
            sys.exit(f"gate_scan: no SDF {args.sdf}")
        sdf = plain_sdf(args.sdf, names, args.folder)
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
