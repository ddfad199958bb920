#!/usr/bin/env python3
"""Scan shift simulation of every chain on a placed or final netlist."""

import argparse
import json
import os
import random
import re
import subprocess
import sys

# Yosys builds the cell models from the kit's Liberty but leaves the clock
# gate out, so it is written here: a latch open while CLK is low, then an AND.
CLOCK_GATE = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE, CLK, SCE;
    reg enable;
    always @* if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
"""


def cell_models(kit, folder):
    cells = [
        f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        f"{kit}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    ]
    models = os.path.join(folder, "cells.v")
    script = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in cells)
    subprocess.run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {models}"], check=True)

    # The SRAMs stay empty: their read data only reaches D pins, which shift ignores
    srams = [
        f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
        f"{kit}/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib",
    ]
    shells = os.path.join(folder, "srams.v")
    script = "; ".join(f"read_liberty -lib {lib}" for lib in srams)
    subprocess.run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr -blackboxes {shells}"], check=True)

    gate = os.path.join(folder, "clock_gate.v")
    with open(gate, "w") as out:
        out.write(CLOCK_GATE)
    return [models, shells, gate]


# Physical cells (bond pads, corners, fillers) have no Liberty function and
# get an empty shell with the pins that the netlist connects
def physical_shells(netlist, models, folder):
    defined = set()
    for path in models:
        with open(path) as source:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    with open(netlist) as source:
        text = source.read()
    pins = {}
    for cell, body in re.findall(r"^\s*(\w+)\s+\S+\s*\(([^;]*)\);", text, re.M):
        if cell not in defined and cell != "module":
            pins.setdefault(cell, set()).update(re.findall(r"\.(\w+)\s*\(", body))
    shells = os.path.join(folder, "physical.v")
    with open(shells, "w") as out:
        for cell in sorted(pins):
            ports = sorted(pins[cell])
            out.write(f"module {cell} ({', '.join(ports)});\n")
            for port in ports:
                out.write(f"    inout {port};\n")
            out.write("endmodule\n")
    return shells


def escaped(name):
    return "\\" + name + " "


# The bench drives one bit a cycle into every scan-in pin and compares every
# scan-out pin with the bit that went in exactly one chain length earlier.
# At the end it reads each flop of each chain against the order in the
# definitions.
def bench(definitions, cycles, seed):
    chains = definitions["chains"]
    random.seed(seed)
    patterns = [[random.randint(0, 1) for _ in range(cycles)] for _ in chains]
    lines = [
        "`timescale 1ns/1ps",
        "module scan_sim_tb;",
        "    reg clock = 0;",
        "    reg scan_mode = 1, scan_en = 1, bist_mode = 0, trst_n = 0, rst_n = 0;",
        "    reg [15:0] phy_rx_data = 0;",
        "    wire [23:0] pix_data;",
        f"    reg [{cycles - 1}:0] pattern [0:{len(chains) - 1}];",
        "    integer cycle, errors, checked;",
        "",
        f"    {definitions['design']} dut (",
        "        .phy_rx_clk(clock), .pix_clk_in(clock), .tck(1'b0), .tms(1'b1), .tdi(1'b0), .trst_n(trst_n),",
        "        .phy_rx_dv(1'b0), .phy_rx_data(phy_rx_data), .pix_data(pix_data),",
        "        .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0),",
        "        .rst_n(rst_n), .scan_mode(scan_mode), .scan_en(scan_en), .bist_mode(bist_mode)",
        "    );",
        "",
        "    initial begin",
    ]
    for index, bits in enumerate(patterns):
        value = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"        pattern[{index}] = {cycles}'b{value};")
    lines += [
        "        errors = 0;",
        "        checked = 0;",
        "        #20 rst_n = 1;",
        "        #20;",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
    ]
    for index, chain in enumerate(chains):
        port = int(chain["scan_in"].split("[")[1].rstrip("]"))
        lines.append(f"            phy_rx_data[{port}] = pattern[{index}][cycle];")
    lines += [
        "            #20 clock = 1;",
        "            #10;",
    ]
    for index, chain in enumerate(chains):
        port = int(chain["scan_out"].split("[")[1].rstrip("]"))
        length = chain["length"]
        lines += [
            f"            if (cycle >= {length - 1}) begin",
            "                checked = checked + 1;",
            f"                if (pix_data[{port}] !== pattern[{index}][cycle - {length - 1}]) begin",
            "                    if (errors < 20)",
            f"                        $display(\"MISMATCH {chain['name']} cycle %0d: out %b, expected %b\", cycle,"
            f" pix_data[{port}], pattern[{index}][cycle - {length - 1}]);",
            "                    errors = errors + 1;",
            "                end",
            "            end",
        ]
    lines += [
        "            #10 clock = 0;",
        "        end",
    ]

    # Every flop holds the bit shifted in as many cycles ago as its place in the chain
    for index, chain in enumerate(chains):
        flops = [cell["name"] for cell in chain["cells"] if cell["kind"] == "flop"]
        for place, name in enumerate(flops):
            expected = patterns[index][cycles - 1 - place]
            lines += [
                f"        if (dut.{escaped(name)}.Q !== 1'b{expected}) begin",
                f"            $display(\"ORDER {chain['name']} flop {place}: {name} holds %b, expected {expected}\","
                f" dut.{escaped(name)}.Q);",
                "            errors = errors + 1;",
                "        end",
            ]
    lines += [
        f"        $display(\"scan_sim: %0d scan-out samples and {sum(chain['length'] for chain in chains)}"
        " flop states checked, %0d errors\", checked, errors);",
        "        if (errors == 0) $display(\"SCAN SHIFT PASS\");",
        "        else $display(\"SCAN SHIFT FAIL\");",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("definitions", help="scan_chains.json written by flow/scan_chains.tcl")
    parser.add_argument("folder", help="work folder for the models, bench and log")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    with open(args.definitions) as source:
        definitions = json.load(source)
    lengths = [chain["length"] for chain in definitions["chains"]]
    print(f"scan_sim: {len(lengths)} chains, lengths {lengths}")

    os.makedirs(args.folder, exist_ok=True)
    models = cell_models(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref"), args.folder)
    models.append(physical_shells(args.netlist, models, args.folder))
    testbench = os.path.join(args.folder, "scan_sim_tb.v")
    with open(testbench, "w") as out:
        out.write(bench(definitions, max(lengths) + 256, args.seed))

    image = os.path.join(args.folder, "scan_sim.vvp")
    subprocess.run(["iverilog", "-g2005", "-o", image, "-s", "scan_sim_tb", testbench, args.netlist] + models,
                   check=True)
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
    with open(os.path.join(args.folder, "scan_sim.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    print(run.stdout, end="")
    if run.returncode != 0 or "SCAN SHIFT PASS" not in run.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
