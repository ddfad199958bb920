#!/usr/bin/env python3
"""Capture patterns for the clock gate enables, and a stuck-at fault run on each enable."""

import argparse
import concurrent.futures
import json
import os
import random
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(HERE, "..", "..", "flow"))
from scan_sim import CLOCK_GATE, physical_shells  # noqa: E402
from gate_netlist import kit_folder, plain_netlist, sram_models  # noqa: E402

BENCH = os.path.join(HERE, "enable_faults_tb.sv")
CHAINS = 8

# Pins that the tester holds during capture, and the ones it may set
HELD = {"scan_mode": 1, "scan_en": 0, "bist_mode": 0, "rst_n": 1, "trst_n": 0, "tck": 0, "tms": 1, "tdi": 0,
        "phy_rx_clk": 0, "pix_clk_in": 0}
FREE = [f"phy_rx_data[{bit}]" for bit in range(16)] + ["phy_rx_dv", "spi_sck", "spi_cs_n", "spi_mosi"]

# Pad models whose pad pin has a direction, which Verilator needs at the ports
PADS = """
module sg13g2_IOPadIn (iovdd, iovss, vdd, vss, pad, p2c);
    inout iovdd, iovss, vdd, vss;
    input pad;
    output p2c;
    assign p2c = pad;
endmodule
"""
for strength in ("4mA", "16mA", "30mA"):
    PADS += f"""
module sg13g2_IOPadOut{strength} (iovdd, iovss, vdd, vss, pad, c2p);
    inout iovdd, iovss, vdd, vss;
    output pad;
    input c2p;
    assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut{strength} (iovdd, iovss, vdd, vss, pad, c2p, c2p_en);
    inout iovdd, iovss, vdd, vss;
    output pad;
    input c2p, c2p_en;
    assign pad = c2p_en ? c2p : 1'bz;
endmodule
"""


# Netlist reading

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT_PAD = re.compile(r"^u_pad_(\w+?)(?:_(\d+))?$")


def net_name(text):
    return text.strip() if text else None


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        cells[name.strip()] = (cell, {pin: net_name(net) for pin, net in CONNECTION.findall(connections)})
    return cells


def liberty_functions(path):
    with open(path) as source:
        text = source.read()
    functions = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        end = text.find("\n  cell", match.end())
        block = text[match.end():end if end > 0 else len(text)]
        pins = {}
        for pin, body in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", body)
            if function:
                pins[pin] = function.group(1)
        functions[match.group(1)] = pins
    return functions


# Bit-parallel evaluation: every variable is an integer whose bits are trials
def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "ONES", expression)
    return compile(expression, function, "eval")


class Cones:
    """Combinational fan-in of a net, back to the pins that scan or the tester sets."""

    def __init__(self, cells, functions, chains):
        self.cells = cells
        self.functions = functions
        self.compiled = {}
        self.driver = {}
        for name, (cell, pins) in cells.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in outputs or pin in ("Q", "Q_N", "p2c", "L_HI", "L_LO", "GCLK") or pin.startswith(("A_DOUT", "B_DOUT")):
                    self.driver[net] = (name, pin)
        self.position = {}
        for index, chain in enumerate(chains):
            flops = [cell["name"] for cell in chain["cells"] if cell["kind"] == "flop"]
            for place, flop in enumerate(flops):
                self.position[flop] = (index, place)

    # A source is ("flop", chain, place), ("pin", port), or a constant or unknown
    def source(self, net):
        if net in ("1'b0", "1'h0"):
            return ("const", 0)
        if net in ("1'b1", "1'h1"):
            return ("const", 1)
        if net not in self.driver:
            return ("unknown", net)
        name, pin = self.driver[net]
        cell = self.cells[name][0]
        if cell.startswith("sg13g2_sdfrbpq"):
            plain = name.lstrip("\\")
            if plain in self.position:
                return ("flop",) + self.position[plain]
            return ("unknown", name)
        if cell == "sg13g2_tiehi":
            return ("const", 1)
        if cell == "sg13g2_tielo":
            return ("const", 0)
        if cell.startswith("sg13g2_dfrbp"):
            return ("const", 0)
        if cell == "sg13g2_IOPadIn":
            match = PORT_PAD.match(name.lstrip("\\"))
            port = match.group(1) + (f"[{match.group(2)}]" if match.group(2) else "") if match else name
            if port in HELD:
                return ("const", HELD[port])
            if port in FREE:
                return ("pin", port)
            return ("unknown", port)
        if cell == "sg13g2_slgcp_1":
            return ("const", 0)
        if pin in self.functions.get(cell, {}) and self.functions[cell][pin] not in ("IQ", "IQN"):
            return None
        return ("unknown", name)

    def cone(self, net):
        order = []
        sources = {}
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            kind = self.source(current)
            if kind is not None:
                sources[current] = kind
                continue
            stack.append((current, True))
            name, pin = self.driver[current]
            cell, pins = self.cells[name]
            for input_pin, input_net in pins.items():
                if input_pin != pin and input_net is not None and input_pin in self.inputs(cell, pin):
                    stack.append((input_net, False))
        return order, sources

    def inputs(self, cell, pin):
        return set(re.findall(r"[A-Za-z_]\w*", self.functions[cell][pin]))

    def evaluate(self, order, values, mask):
        for net in order:
            name, pin = self.driver[net]
            cell, pins = self.cells[name]
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.functions[cell][pin])
            variables = {input_pin: values[pins[input_pin]] for input_pin in self.inputs(cell, pin)}
            values[net] = eval(self.compiled[key], {"v": variables, "ONES": mask}) & mask
        return values


def clock_domain(cells, driver, net):
    for _ in range(200):
        if net not in driver:
            return None
        name, pin = driver[net]
        cell, pins = cells[name]
        plain = name.lstrip("\\")
        if cell == "sg13g2_IOPadIn":
            return {"u_pad_phy_rx_clk": "link", "u_pad_pix_clk_in": "pixel"}.get(plain)
        if "u_fifo_rclk_mux" in plain:
            return "pixel"
        if cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
            net = pins["A"]
        elif cell.startswith("sg13g2_slgcp"):
            net = pins["CLK"]
        else:
            return None
    return None


def enable_nets(cells):
    gates = []
    for name, (cell, pins) in sorted(cells.items()):
        if cell.startswith("sg13g2_slgcp"):
            gates.append((name.lstrip("\\"), pins["GATE"], pins["CLK"]))
    return gates


EXHAUSTIVE = 18
RANDOM_TRIALS = 1 << 14


# Column of a truth table over count variables
def exhaustive_column(index, count):
    block = (1 << (1 << index)) - 1
    column = 0
    for start in range(1 << index, 1 << count, 2 << index):
        column |= block << start
    return column


# The cone as a Verilog module for Yosys's SAT solver, for enables that no
# search reaches
def solve(cones, order, sources, enable, value, folder):
    names = {net: f"n{index}" for index, net in enumerate(list(sources) + order)}
    lines = ["module cone (" + ", ".join(names[net] for net in sources) + ", target);"]
    lines += [f"    input {names[net]};" for net in sources]
    lines += ["    output target;"]
    lines += [f"    wire {names[net]};" for net in order]
    for net, kind in sources.items():
        if kind[0] == "const":
            lines.append(f"    assign {names[net]} == 1'b{kind[1]};".replace("==", "="))
    for index, net in enumerate(order):
        name, pin = cones.driver[net]
        cell, pins = cones.cells[name]
        connections = [f".{pin}({names[net]})"] + [f".{input_pin}({names[pins[input_pin]]})"
                                                    for input_pin in sorted(cones.inputs(cell, pin))]
        lines.append(f"    {cell} c{index} ({', '.join(connections)});")
    lines += [f"    assign target = {names[enable]};", "endmodule"]
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "cone.v")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    liberty = os.path.join(kit_folder(), "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog {path}; hierarchy -top cone; flatten; "
              f"sat -set target {value} -show-inputs")
    run = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    if "SAT solving finished - model found" not in run.stdout:
        return None
    found = {}
    by_name = {names[net]: net for net in sources}
    for name, bit in re.findall(r"\\(n\d+)\s+\S+\s+\S+\s+([01])\s*$", run.stdout, re.M):
        kind = sources[by_name[name]]
        if kind[0] in ("flop", "pin"):
            found[kind] = int(bit)
    return found


# Patterns: one per target where it fits no earlier pattern of its domain,
# then random ones; every bit that no target sets is random
def make_patterns(args):
    with open(args.chains) as source:
        chains = json.load(source)["chains"]
    cells = read_netlist(args.netlist)
    liberty = os.path.join(kit_folder(), "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    cones = Cones(cells, liberty_functions(liberty), chains)
    rng = random.Random(args.seed)

    targets = []
    report = []
    for gate, enable, clock in enable_nets(cells):
        domain = clock_domain(cells, cones.driver, clock)
        if domain is None:
            sys.exit(f"enable_faults: no capture clock found for {gate}")
        order, sources = cones.cone(enable)
        free = [net for net, kind in sources.items() if kind[0] != "const"]
        trials = 1 << len(free) if len(free) <= EXHAUSTIVE else RANDOM_TRIALS
        mask = (1 << trials) - 1
        values = {}
        for net, kind in sources.items():
            values[net] = mask if kind == ("const", 1) else 0
        for index, net in enumerate(free):
            if len(free) <= EXHAUSTIVE:
                values[net] = exhaustive_column(index, len(free))
            else:
                values[net] = rng.getrandbits(trials)
        values = cones.evaluate(order, values, mask)
        result = values[enable]
        for stuck in (0, 1):
            wanted = result if stuck == 0 else ~result & mask
            if wanted:
                trial = (wanted & -wanted).bit_length() - 1
                setting = {kind: (values[net] >> trial) & 1 for net, kind in sources.items()
                           if kind[0] in ("flop", "pin")}
                how = "exhaustive" if len(free) <= EXHAUSTIVE else "random"
            else:
                setting = solve(cones, order, sources, enable, 1 - stuck, args.folder)
                how = "SAT"
            if setting is None:
                report.append(f"{gate} stuck-at-{stuck}: no input drives the enable to {1 - stuck}")
                continue
            targets.append((domain, setting, f"{gate} stuck-at-{stuck}"))
            report.append(f"{gate} stuck-at-{stuck}: {len(setting)} bits by {how} search")
        unknown = sorted({kind[1] for kind in sources.values() if kind[0] == "unknown"})
        report.append(f"{gate} {domain}: cone of {len(order)} cells, {len(sources)} sources"
                      + (f", uncontrolled {' '.join(unknown[:4])}" if unknown else ""))

    patterns = []
    for domain, setting, label in targets:
        for pattern in patterns:
            if pattern["domain"] == domain and all(pattern["bits"].get(key, value) == value
                                                   for key, value in setting.items()):
                pattern["bits"].update(setting)
                pattern["targets"].append(label)
                break
        else:
            patterns.append({"domain": domain, "bits": dict(setting), "targets": [label]})
    for index in range(args.random):
        patterns.append({"domain": "link" if index % 2 == 0 else "pixel", "bits": {}, "targets": []})

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    lengths = [len([cell for cell in chain["cells"] if cell["kind"] == "flop"]) for chain in chains]
    longest = max(lengths)
    ports = [int(chain["scan_in"].split("[")[1].rstrip("]")) for chain in chains]
    with open(args.output, "w") as out:
        out.write(f"// {len(patterns)} patterns of {longest} shift cycles and one capture, from {args.netlist}\n")
        for pattern in patterns:
            bits = pattern["bits"]
            for cycle in range(longest):
                word = 0
                for index, length in enumerate(lengths):
                    place = longest - 1 - cycle
                    bit = bits.get(("flop", index, place), rng.getrandbits(1)) if place < length else 0
                    word |= bit << ports[index]
                out.write(f"{word:06x}\n")
            word = 0
            for bit, port in enumerate(FREE):
                word |= bits.get(("pin", port), rng.getrandbits(1)) << bit
            word |= (pattern["domain"] == "link") << len(FREE)
            out.write(f"{word | 1 << 23:06x}\n")
    with open(args.output + ".txt", "w") as out:
        out.write("\n".join(report) + "\n")
        for index, pattern in enumerate(patterns):
            out.write(f"pattern {index} {pattern['domain']}: {len(pattern['bits'])} bits set, "
                      f"{' '.join(pattern['targets']) or 'random'}\n")
    print(f"enable_faults: {len(targets)} targets in {len(patterns) - args.random} patterns, "
          f"{args.random} random, {longest} shift cycles each")
    with open(args.output + ".json", "w") as out:
        json.dump({"patterns": len(patterns), "longest": longest, "lengths": lengths}, out)


# Simulation

FILLS = ["0", "ffffffff", "3c96a5e1"]


def fault_list(netlist):
    cells = read_netlist(netlist)
    faults = []
    for gate, enable, _ in enable_nets(cells):
        for stuck in (0, 1):
            faults.append((gate, enable, stuck))
    return faults


def hierarchical(net):
    return "dut." + (net + " " if net.startswith("\\") else net)


# The observation flop that each enable net reaches through its XOR tree
def observers(netlist):
    cells = read_netlist(netlist)
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if net is not None:
                loads.setdefault(net, []).append((name.lstrip("\\"), cell, pin))
    found = {}
    for gate, enable, _ in enable_nets(cells):
        nets = [enable]
        while nets:
            net = nets.pop()
            for name, cell, pin in loads.get(net, []):
                if re.fullmatch(r"scan_observe_\d+", name) and pin == "D":
                    found[gate] = name
                elif cell.startswith(("sg13g2_xor2", "sg13g2_buf", "sg13g2_dlygate")) and pin in ("A", "B"):
                    nets.append(cells["\\" + name if "\\" + name in cells else name][1]["X"])
    return found


# Strobe lines and scan-out column at which a flop unloads after each capture
def unload_points(chains, flop, count, longest):
    for chain in chains:
        flops = [cell["name"] for cell in chain["cells"] if cell["kind"] == "flop"]
        if flop in flops:
            place, length = flops.index(flop), len(flops)
            port = int(chain["scan_out"].split("[")[1].rstrip("]"))
            points = []
            for pattern in range(count):
                capture = pattern * (longest + 1) + longest
                line = capture if place == length - 1 else (pattern + 1) * (longest + 1) + (length - 2 - place)
                points.append((line, port))
            return points
    return []


def build(netlist_path, folder, jobs, faults):
    os.makedirs(folder, exist_ok=True)
    netlist, _ = plain_netlist(netlist_path, folder, "enable_faults")
    with open(os.path.join(folder, "faults.svh"), "w") as out:
        out.write("task automatic apply_fault(input int index);\n    case (index)\n")
        for index, (gate, enable, stuck) in enumerate(faults, start=1):
            out.write(f"        {index}: force {hierarchical(enable)} = 1'b{stuck};\n")
        out.write("        default: ;\n    endcase\nendtask\n")
    with open(os.path.join(folder, "faults.txt"), "w") as out:
        for index, (gate, enable, stuck) in enumerate(faults, start=1):
            out.write(f"{index} {gate} {enable} {stuck}\n")

    kit = kit_folder()
    cells = os.path.join(folder, "cells.v")
    liberty = f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                   check=True)
    extra = os.path.join(folder, "models.v")
    with open(extra, "w") as out:
        out.write(CLOCK_GATE + PADS)
    models = [cells, extra] + sram_models()
    shells = physical_shells(netlist, models, folder)
    with open(shells) as source:
        text = source.read().replace("inout", "input")
    with open(shells, "w") as out:
        out.write(text)
    models.append(shells)

    with open(os.path.join(folder, "sources.txt"), "w") as out:
        out.write("\n".join([BENCH, netlist] + models) + "\n")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(jobs),
               "--top-module", "enable_faults_tb", "--Mdir", os.path.join(folder, "obj"), "-o", "sim",
               f"+incdir+{folder}", BENCH, netlist] + models
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"enable_faults: Verilator failed, see {folder}/build.log")


def simulate(folder, patterns, fault, strobes, fill="0", timeout=600):
    with open(patterns + ".json") as source:
        shape = json.load(source)
    command = [os.path.join(folder, "obj", "sim"), f"+patterns={patterns}", f"+count={shape['patterns']}",
               f"+longest={shape['longest']}", f"+fault={fault}", f"+fill={fill}", f"+log={strobes}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"time-out after {timeout} s"
    if run.returncode != 0 or "ENABLE FAULTS RUN DONE" not in run.stdout:
        return (run.stdout + run.stderr)[-500:]
    return None


def read_strobes(path):
    with open(path) as source:
        return [line.split(" ", 2)[2] for line in source.read().splitlines()]


# Strobe bits that follow the SRAM contents, which a tester cannot know
def unknown_mask(runs):
    first = runs[0]
    if any(len(run) != len(first) for run in runs):
        sys.exit("enable_faults: the good runs have different lengths")
    mask = {}
    for index, line in enumerate(first):
        bits = {position for run in runs[1:] for position, (a, b) in enumerate(zip(line, run[index])) if a != b}
        if bits:
            mask[index] = bits
    return mask


def differences(good, found, mask):
    if len(good) != len(found):
        return None
    points = set()
    for index, (a, b) in enumerate(zip(good, found)):
        if a != b:
            masked = mask.get(index, set())
            points |= {(index, position) for position, (x, y) in enumerate(zip(a, b))
                       if x != y and position not in masked}
    return points


def good_runs(folder, patterns):
    runs = []
    for fill in FILLS:
        strobes = os.path.join(folder, f"good_{fill}.txt")
        error = simulate(folder, patterns, 0, strobes, fill)
        if error:
            sys.exit(f"enable_faults: good run with fill {fill} failed: {error}")
        runs.append(read_strobes(strobes))
    return runs


def cross_check(folder, patterns, good, count):
    with open(patterns + ".json") as source:
        longest = json.load(source)["longest"]
    with open(os.path.join(folder, "sources.txt")) as source:
        sources = source.read().split()
    image = os.path.join(folder, "icarus.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "enable_faults_tb", f"-I{folder}"] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        sys.exit(f"enable_faults: iverilog failed: {build.stderr[-2000:]}")
    strobes = os.path.join(folder, "icarus.txt")
    run = subprocess.run(["vvp", "-n", image, f"+patterns={patterns}", f"+count={count}", f"+longest={longest}",
                          "+fault=0", "+fill=0", f"+log={strobes}"], capture_output=True, text=True, timeout=3600)
    if run.returncode != 0 or "ENABLE FAULTS RUN DONE" not in run.stdout:
        sys.exit(f"enable_faults: Icarus run failed: {(run.stdout + run.stderr)[-1000:]}")
    lines = count * (longest + 1)
    verilator, icarus = good[:lines], read_strobes(strobes)[:lines]
    different = [index for index, (a, b) in enumerate(zip(verilator, icarus)) if a != b]
    if len(icarus) != lines or len(verilator) != lines or different:
        for index in different[:5]:
            print(f"  strobe {index}\n  Verilator: {verilator[index]}\n  Icarus:    {icarus[index]}")
        sys.exit(f"enable_faults: {len(different)} of {lines} strobes differ between Icarus and Verilator")
    return lines


def run_faults(args):
    with open(args.patterns + ".json") as source:
        shape = json.load(source)
    with open(args.chains) as source:
        chains = json.load(source)["chains"]
    faults = fault_list(args.netlist)
    observed = observers(args.netlist)
    build(args.netlist, args.folder, args.jobs, faults)
    runs = good_runs(args.folder, args.patterns)
    good, mask = runs[0], unknown_mask(runs)
    print(f"enable_faults: {sum(len(bits) for bits in mask.values())} strobe bits follow the SRAM contents "
          "and are masked")

    # The first patterns again in Icarus, whose strobes must equal Verilator's
    checked = cross_check(args.folder, args.patterns, good, args.icarus)
    print(f"enable_faults: the good run's first {checked} strobes are equal in Icarus and Verilator")

    misses = {}
    if args.misses:
        with open(args.misses) as source:
            for line in source:
                if line.strip() and not line.startswith("#"):
                    gate, stuck, reason = line.split(None, 2)
                    misses[(gate, int(stuck.removeprefix("stuck-at-")))] = reason.strip()

    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = {}
        for index, (gate, enable, stuck) in enumerate(faults, start=1):
            strobes = os.path.join(args.folder, f"fault_{index}.txt")
            jobs[pool.submit(simulate, args.folder, args.patterns, index, strobes)] = (index, strobes)
        for job in concurrent.futures.as_completed(jobs):
            index, strobes = jobs[job]
            error = job.result()
            results[index] = error if error else differences(good, read_strobes(strobes), mask)

    failed = False
    caught = 0
    at_observer = 0
    lines = []
    for gate, stuck in misses:
        if not any(gate == fault[0] and stuck == fault[2] for fault in faults):
            lines.append(f"{gate} stuck-at-{stuck}: listed, but the netlist has no such gate")
            failed = True
    for index, (gate, enable, stuck) in enumerate(faults, start=1):
        result = results[index]
        flop = observed.get(gate)
        points = set(unload_points(chains, flop, shape["patterns"], shape["longest"])) if flop else set()
        if isinstance(result, str) or result is None:
            lines.append(f"{gate} stuck-at-{stuck}: run failed: {result}")
            failed = True
        elif result:
            caught += 1
            seen = {(line, 23 - port) for line, port in points} & result
            at_observer += bool(seen)
            where = f"at {flop} in {len(seen)} unloads" if seen else "elsewhere only"
            lines.append(f"{gate} stuck-at-{stuck}: caught, {len(result)} strobe bits differ, {where}")
            if (gate, stuck) in misses:
                lines.append(f"{gate} stuck-at-{stuck}: caught, but listed as a miss")
                failed = True
        elif (gate, stuck) in misses:
            lines.append(f"{gate} stuck-at-{stuck}: not caught, listed: {misses[(gate, stuck)]}")
        else:
            lines.append(f"{gate} stuck-at-{stuck}: not caught ({flop or 'no observation flop'}), and not listed")
            failed = True
    with open(os.path.join(args.folder, "report.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        if "strobe bits differ" not in line or "elsewhere only" in line:
            print(line)
    print(f"enable_faults: {caught} of {len(faults)} stuck enables caught by {shape['patterns']} patterns, "
          f"{at_observer} of them at their observation flop")
    if failed:
        sys.exit("enable_faults: a fault was missed that is not listed, or a run failed")
    print("ENABLE FAULTS PASS")


# A netlist whose enable net is tied at its driver, as a defective chip would
# have it, tested with the same patterns against the good run
def plant(netlist, net, value, output):
    with open(netlist) as source:
        text = source.read()
    token = net + " " if net.startswith("\\") else net
    pattern = re.compile(r"(\.(?:X|Y|Q|Q_N|p2c|L_HI|L_LO)\s*\()" + re.escape(token) + r"\s*\)")
    text, count = pattern.subn(lambda match: match.group(1) + "planted_open)", text, count=1)
    if count != 1:
        sys.exit(f"enable_faults: no driver of {net} in {netlist}")
    end = text.rindex("endmodule")
    text = text[:end] + f"  wire planted_open;\n  assign {token} = 1'b{value};\n" + text[end:]
    with open(output, "w") as out:
        out.write(text)


def test_planted(args):
    with open(args.patterns + ".json") as source:
        shape = json.load(source)
    with open(args.chains) as source:
        chains = json.load(source)["chains"]
    enables = {gate: enable for gate, enable, _ in enable_nets(read_netlist(args.netlist))}
    if args.gate not in enables:
        sys.exit(f"enable_faults: no clock gate {args.gate}")
    os.makedirs(args.folder, exist_ok=True)
    planted = os.path.join(args.folder, "planted.v")
    plant(args.netlist, enables[args.gate], args.stuck, planted)
    build(planted, args.folder, args.jobs, [])
    strobes = os.path.join(args.folder, "planted.txt")
    error = simulate(args.folder, args.patterns, 0, strobes)
    if error:
        sys.exit(f"enable_faults: run failed: {error}")
    runs = [read_strobes(os.path.join(args.good, f"good_{fill}.txt")) for fill in FILLS]
    result = differences(runs[0], read_strobes(strobes), unknown_mask(runs))
    if result is None:
        sys.exit("enable_faults: the planted run has a different length")
    flop = observers(args.netlist).get(args.gate)
    points = {(line, 23 - port) for line, port in unload_points(chains, flop, shape["patterns"], shape["longest"])}
    print(f"enable_faults: {args.gate} tied to {args.stuck} at its driver: {len(result)} strobe bits differ from "
          f"the good netlist, {len(points & result)} of them unloads of {flop}")
    if result:
        sys.exit("enable_faults: capture differs")
    print("SCAN TEST PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    patterns = commands.add_parser("patterns")
    patterns.add_argument("--netlist", required=True)
    patterns.add_argument("--chains", required=True)
    patterns.add_argument("--output", required=True)
    patterns.add_argument("--random", type=int, default=16)
    patterns.add_argument("--seed", type=int, default=1)
    patterns.add_argument("--folder", default="build/enable_faults/cones", help="work folder for the SAT runs")

    run = commands.add_parser("run")
    run.add_argument("--netlist", required=True)
    run.add_argument("--chains", required=True)
    run.add_argument("--patterns", required=True)
    run.add_argument("--folder", required=True)
    run.add_argument("--misses", help="faults that no pattern catches, with their reasons")
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--icarus", type=int, default=4, help="patterns repeated in Icarus")

    test = commands.add_parser("test", help="a stuck enable tied in a copy of the netlist")
    test.add_argument("--netlist", required=True)
    test.add_argument("--chains", required=True)
    test.add_argument("--patterns", required=True)
    test.add_argument("--good", required=True, help="folder of a finished run")
    test.add_argument("--folder", required=True)
    test.add_argument("--gate", required=True)
    test.add_argument("--stuck", type=int, choices=[0, 1], required=True)
    test.add_argument("--jobs", type=int, default=4)

    args = parser.parse_args()
    {"patterns": make_patterns, "run": run_faults, "test": test_planted}[args.command](args)


if __name__ == "__main__":
    main()
