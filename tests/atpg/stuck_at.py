#!/usr/bin/env python3
"""Stuck-at coverage of the capture logic between the scan flops, with Fault."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STANDARD_CELLS = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = f"{KIT}/sg13g2_sram/lib"

PHYSICAL = ("sg13g2_decap", "sg13g2_fill", "sg13g2_Filler", "sg13g2_Corner", "sg13g2_antenna", "bondpad_",
            "sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")

# The Liberty gives the clock gate no function, so it gets the latch model
# that the scan simulations use
CLOCK_GATE = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE, CLK, SCE;
    reg enable;
    always @* if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
"""

# Fault toggles the pin named as its clock in the faulty copy only, so a
# clock that reaches an output pin (the forwarded link and pixel clocks)
# would flag every fault. It gets this extra input, which drives nothing,
# and the real clocks are held low like the other test pins.
DUMMY_CLOCK = "atpg_clock"

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+|[^{},\s]+")
PORT = re.compile(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*$")


def run(step, command, folder, times, timeout=None, finished_by=lambda log_path: False):
    print(f"stuck_at: {step}: {' '.join(command)}", flush=True)
    start = time.time()
    log_path = os.path.join(folder, f"{step}.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            returncode = "timeout"
    seconds = time.time() - start
    times.append((step, seconds, returncode))
    with open(os.path.join(folder, "times.txt"), "a") as out:
        out.write(f"{step} {seconds:.1f} s, exit {returncode}\n")
    if returncode != 0 and not (returncode == "timeout" and finished_by(log_path)):
        with open(log_path) as log:
            print(log.read()[-3000:])
        sys.exit(f"stuck_at: {step} failed (exit {returncode}) after {seconds:.0f} s, see {log_path}")
    return log_path


def bits(connection):
    if isinstance(connection, tuple):
        return list(connection)
    return [connection] if connection else []


def remap(connection, table):
    if isinstance(connection, tuple):
        return tuple(table.get(net, net) for net in connection)
    return table.get(connection, connection)


def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    header, body = text.split(";", 1)
    top = header.split()[1].split("(")[0]
    ports = []
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule" or statement.startswith("wire"):
            continue
        match = PORT.match(statement)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"stuck_at: cannot read statement in {path}: {statement[:200]}")
        pins = {}
        for pin, net in PIN.findall(match.group(3)):
            pins[pin] = tuple(NET.findall(net)) if net.startswith("{") else net.strip()
        name = match.group(2).lstrip("\\")
        instances.append({"cell": match.group(1), "name": name, "pins": pins})
    return top, ports, instances


def cell_directions(model_files):
    directions = {}
    for path in model_files:
        with open(path) as source:
            text = source.read()
        for module, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
            pins = directions.setdefault(module, {})
            for kind, name in re.findall(r"^\s*(input|output)\s*(?:\[\d+:\d+\])?\s*(\w+)", body, re.M):
                pins[name] = kind
            for kind, names in re.findall(r"^\s*(input|output)\s+([\w\s,]+);", body, re.M):
                for name in names.replace(",", " ").split():
                    pins[name] = kind
    return directions


def bit_names(ports):
    names = set()
    for kind, width, name in ports:
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            names.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            names.add(name)
    return names


# Pads and physical cells leave the netlist. Every pad's core net takes the
# name of its port, and every other net a plain one, since pyverilog reads
# escaped names badly and Icarus splits them at dots.
def plain_netlist(instances, ports):
    port_bits = bit_names(ports)
    rename = {}
    assigns = []
    kept = []
    for instance in instances:
        cell, pins = instance["cell"], instance["pins"]
        if cell.startswith(PHYSICAL) or not pins:
            continue
        if cell.startswith("sg13g2_IOPadIn") and pins.get("p2c"):
            rename[pins["p2c"]] = pins["pad"]
        if cell.startswith("sg13g2_IOPad"):
            continue
        kept.append(instance)
    for instance in instances:
        cell, pins = instance["cell"], instance["pins"]
        if not cell.startswith("sg13g2_IOPad") or cell.startswith("sg13g2_IOPadIn") or not pins.get("c2p"):
            continue
        net = pins["c2p"]
        if net in rename or net in port_bits:
            assigns.append((pins["pad"], rename.get(net, net)))
        else:
            rename[net] = pins["pad"]
    for instance in kept:
        for connection in instance["pins"].values():
            for net in bits(connection):
                if net not in rename and net not in port_bits:
                    rename[net] = f"n{len(rename)}"
    taken = set()
    for instance in kept:
        plain = re.sub(r"[^A-Za-z0-9_]", "_", instance["name"])
        while plain in taken or plain in port_bits:
            plain += "_"
        taken.add(plain)
        instance["plain"] = plain
        instance["pins"] = {pin: remap(connection, rename) for pin, connection in instance["pins"].items()}
    assigns = [(port, rename.get(net, net)) for port, net in assigns]
    return kept, assigns


# A small cut for a first run: the chain flops under one name prefix and the
# logic that feeds their D pins, back to the next flops, latches, macros or
# pins. Every net that the cut reads and does not drive becomes an input.
def cone(instances, prefix, flop_cells, directions):
    drivers = {}
    for instance in instances:
        for pin, connection in instance["pins"].items():
            if directions.get(instance["cell"], {}).get(pin) == "output":
                drivers.update((net, instance) for net in bits(connection))
    seeds = [instance for instance in instances
             if instance["cell"] in flop_cells and instance["name"].startswith(prefix)]
    if not seeds:
        sys.exit(f"stuck_at: no chain flop starts with {prefix}")
    chosen = {id(instance): instance for instance in seeds}
    pending = [instance["pins"].get("D") for instance in seeds]
    while pending:
        net = pending.pop()
        driver = drivers.get(net)
        if driver is None or id(driver) in chosen:
            continue
        pins = directions.get(driver["cell"], {})
        if any(direction == "input" and pin in ("CLK", "GATE_N", "GATE") for pin, direction in pins.items()) \
                or driver["cell"].startswith("RM_"):
            continue
        chosen[id(driver)] = driver
        pending += [net for pin, connection in driver["pins"].items() if pins.get(pin) == "input"
                    for net in bits(connection)]
    kept = list(chosen.values())
    driven = set()
    read = set()
    for instance in kept:
        for pin, connection in instance["pins"].items():
            if directions.get(instance["cell"], {}).get(pin) == "output":
                driven.update(bits(connection))
            else:
                read.update(bits(connection))
    inputs = sorted(read - driven)
    plain = {net: re.sub(r"[^A-Za-z0-9_]", "_", net) for net in inputs}
    for instance in kept:
        instance["pins"] = {pin: remap(connection, plain) for pin, connection in instance["pins"].items()}
    inputs = [plain[net] for net in inputs]
    print(f"stuck_at: cut {prefix}: {len(seeds)} chain flops, {len(kept) - len(seeds)} other cells, "
          f"{len(inputs)} inputs")
    return kept, inputs


def write_netlist(path, top, ports, instances, assigns, extra_inputs=None):
    with open(path, "w") as out:
        if extra_inputs is None:
            declarations = [f" {kind} {width + ' ' if width else ''}{name};" for kind, width, name in ports]
            names = [name for kind, width, name in ports]
        else:
            declarations = [f" input {name};" for name in extra_inputs]
            names = list(extra_inputs)
        names = [DUMMY_CLOCK] + names
        out.write(f"module {top} (" + ",\n    ".join(names) + ");\n")
        out.write(f" input {DUMMY_CLOCK};\n" + "\n".join(declarations) + "\n")
        port_bits = bit_names(ports) if extra_inputs is None else set(extra_inputs)
        nets = set()
        for instance in instances:
            nets.update(net for connection in instance["pins"].values() for net in bits(connection)
                        if net not in port_bits)
        for net in sorted(nets):
            out.write(f" wire {net};\n")
        for port, net in assigns:
            out.write(f" assign {port} = {net};\n")
        for instance in instances:
            pins = ", ".join(f".{pin}({{{', '.join(net)}}})" if isinstance(net, tuple) else f".{pin}({net})"
                             for pin, net in instance["pins"].items())
            out.write(f" {instance['cell']} {instance['plain']} ({pins});\n")
        out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("folder")
    parser.add_argument("--venv", required=True, help="virtual environment with fault-dft installed")
    parser.add_argument("--cut", metavar="PREFIX", help="run on the fan-in of the chain flops under PREFIX only")
    parser.add_argument("--vectors", type=int, default=100, help="test vectors in the first batch")
    parser.add_argument("--increment", type=int, default=50)
    parser.add_argument("--ceiling", type=int, default=1000)
    parser.add_argument("--min-coverage", type=float, default=80.0, help="0 runs the first batch only")
    parser.add_argument("--timeout", type=float, default=None, help="seconds for the ATPG step")
    args = parser.parse_args()

    # tools
    fault = os.path.join(args.venv, "bin", "fault")
    if not os.access(fault, os.X_OK):
        sys.exit(f"stuck_at: no Fault in {args.venv} (python3 -m venv {args.venv}; pip install fault-dft)")
    for tool in ("yosys", "iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            sys.exit(f"stuck_at: {tool} not found")
    os.environ["PATH"] = os.path.join(args.venv, "bin") + os.pathsep + os.environ["PATH"]
    folder = os.path.abspath(args.folder)
    os.makedirs(folder, exist_ok=True)
    if os.path.exists(os.path.join(folder, "times.txt")):
        os.remove(os.path.join(folder, "times.txt"))
    times = []

    with open(args.chains) as source:
        definitions = json.load(source)
    chain_cells = {cell["name"]: cell for chain in definitions["chains"] for cell in chain["cells"]}
    flop_cells = sorted({cell["cell"] for cell in chain_cells.values() if cell["kind"] == "flop"})

    # cell models
    cells = os.path.join(folder, "cells.v")
    run("models", ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {STANDARD_CELLS}; "
                   f"write_verilog -noattr {cells}"], folder, times)
    with open(cells, "a") as out:
        out.write(CLOCK_GATE)

    # plain netlist
    top, ports, instances = read_netlist(args.netlist)
    srams = sorted({instance["cell"] for instance in instances if instance["cell"].startswith("RM_")})
    shells = os.path.join(folder, "srams.v")
    libraries = " ".join(f"read_liberty -lib {SRAM_LIBERTY}/{name}_typ_1p20V_25C.lib;" for name in srams)
    run("shells", ["yosys", "-q", "-p", f"{libraries} write_verilog -noattr -blackboxes {shells}"], folder, times)
    for instance in instances:
        if instance["cell"] in flop_cells and instance["name"] not in chain_cells:
            sys.exit(f"stuck_at: {instance['name']} is a {instance['cell']} off the chains, "
                     f"so cutting by cell name would cut it too")
    kept, assigns = plain_netlist(instances, ports)
    directions = cell_directions([cells, shells])
    missing = sorted({instance["cell"] for instance in kept if instance["cell"] not in directions})
    if missing:
        sys.exit(f"stuck_at: no model for {', '.join(missing)}")
    plain = os.path.join(folder, "plain.v")
    if args.cut:
        kept, inputs = cone(kept, args.cut, flop_cells, directions)
        write_netlist(plain, top, ports, kept, [], inputs)
        port_names = set(inputs)
    else:
        write_netlist(plain, top, ports, kept, assigns)
        port_names = {name for kind, width, name in ports}
    counts = {}
    for instance in kept:
        counts[instance["cell"]] = counts.get(instance["cell"], 0) + 1
    with open(os.path.join(folder, "cells.txt"), "w") as out:
        out.write(f"{len(kept)} cells, {len(assigns)} pad feedthroughs\n")
        for cell, count in sorted(counts.items(), key=lambda item: -item[1]):
            out.write(f"{count:7d} {cell}\n")
    print(f"stuck_at: plain netlist of {len(kept)} cells in {plain}")

    # test pins held in capture
    held = dict(definitions["held"])
    held[definitions["scan_enable"]["port"]] = 1 - definitions["scan_enable"]["active"]
    for clock in definitions["shift_clocks"] + ["tck"]:
        held[clock] = 0
    reset = "rst_n"
    held.pop(reset, None)
    bypass = []
    for name, value in sorted(held.items()):
        if name in port_names:
            bypass += ["--bypassing", f"{name}={value}" if value == 0 else name]
    control = ["--clock", DUMMY_CLOCK, "--reset", reset, "--reset-active-low"] + bypass

    # flops to pseudo pins
    cut = os.path.join(folder, "cut.v")
    # Fault splits --dff at commas but takes one macro per --blackbox
    macros = [option for name in srams for option in ("--blackbox", name)]
    run("cut", ["stdbuf", "-oL", fault, "cut", "--dff", ",".join(flop_cells), "--blackbox-models", shells,
                "-o", cut, plain] + macros + control, folder, times)

    # Fault names a flop's pseudo output \NAME.d and reports a detected
    # fault with $display("\NAME.d"), which Icarus prints without the
    # backslash. The ratio still counts it, but the coverage file then lists
    # the fault as undetected. Every escaped name in the cut is made plain.
    with open(cut) as source:
        text = source.read()
    escaped = sorted(set(re.findall(r"\\\S+", text)))
    plain_names = {name: re.sub(r"[^A-Za-z0-9_]", "_", name[1:]) for name in escaped}
    taken = set(re.findall(r"(?<![\\\w])[A-Za-z_]\w*", re.sub(r"\\\S+", " ", text)))
    clashes = [name for name in plain_names.values() if name in taken]
    if clashes or len(set(plain_names.values())) != len(plain_names):
        sys.exit(f"stuck_at: plain names clash in the cut, for example {clashes[:3]}")
    text = re.sub(r"\\\S+", lambda match: plain_names[match.group(0)], text)
    with open(cut, "w") as out:
        out.write(text)

    # pattern generation and fault simulation
    # Fault 0.9.4 simulates nothing with -m 0 and then stops in compaction,
    # so a single batch is asked for as a ceiling equal to the batch.
    ceiling, minimum = args.ceiling, args.min_coverage
    if minimum == 0:
        ceiling, minimum = args.vectors, 0.01
    vectors = os.path.join(folder, "vectors.json")
    coverage = os.path.join(folder, "coverage.yml")
    # Compaction comes after the coverage figure and took longer than the
    # simulations on the whole chip, so a timeout after the figure still
    # gives a result.
    def simulated(log_path):
        with open(log_path) as log:
            return "Simulations concluded" in log.read() and os.path.exists(f"{vectors}.raw_tv.json")

    log = run("atpg", ["stdbuf", "-oL", fault, "atpg", "-c", cells, "-v", str(args.vectors),
                       "-r", str(args.increment), "--ceiling", str(ceiling), "-m", str(minimum), "-o", vectors,
                       "--output-coverage-metadata", coverage, cut] + control, folder, times, args.timeout,
              simulated)

    # summary
    with open(log) as source:
        text = source.read()
    with open(f"{vectors}.raw_tv.json") as source:
        generated = json.load(source)["coverageList"]
    detected = {polarity: set() for polarity in ("sa0", "sa1")}
    for pattern in generated:
        for polarity in detected:
            detected[polarity].update(pattern["coverage"][polarity])
    sites = re.search(r"Found (\d+) fault sites in (\d+) gates and (\d+) ports", text)
    final = re.search(r"Simulations concluded: Coverage ([\d.]+)%", text)
    compacted = re.search(r"Compacted TV Count: (\d+)", text)
    lines = [
        f"netlist {os.path.abspath(args.netlist)}" + (f", cut {args.cut}" if args.cut else ""),
        f"fault sites {sites.group(1)} ({sites.group(2)} gates, {sites.group(3)} ports)",
        f"faults {2 * int(sites.group(1))}, detected {len(detected['sa0']) + len(detected['sa1'])} "
        f"(stuck-at-0 {len(detected['sa0'])}, stuck-at-1 {len(detected['sa1'])})",
        f"coverage {final.group(1)}%",
        f"patterns {len(generated)} generated, "
        + (f"{compacted.group(1)} after compaction" if compacted else "compaction not finished"),
    ] + [f"{step} {seconds:.1f} s" for step, seconds, returncode in times]
    with open(os.path.join(folder, "summary.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
