#!/usr/bin/env python3
"""Copy each SRAM's clock-to-DOUT delays onto its BIST clock pin.

The kit's SRAM Liberty times DOUT from A_CLK (and B_CLK) only, while the Verilog
model has a second path from the BIST clock pin with a 1 ns default. Both pins
sit on one clock net here, so MBIST reads get the functional arc's delay.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
iopath = re.compile(r"^(\s*)\(IOPATH ([AB])_CLK ([AB])_DOUT(\[\d+\])? (.*)$")
copied = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        out.write(line)
        match = iopath.match(line)
        if match:
            indent, clock_port, out_port, index, delays = match.groups()
            out.write(f"{indent}(IOPATH {clock_port}_BIST_CLK {out_port}_DOUT{index or ''} {delays}\n")
            copied += 1

# Four line buffers with one 32-bit DOUT, three FIFO slices with two
expected = 4 * 32 + 3 * 64
if copied != expected:
    sys.exit(f"sdf_bist_arcs: copied {copied} SRAM read arcs from {source}, expected {expected}")
print(f"sdf_bist_arcs: {copied} SRAM read arcs copied to the BIST clock pins")
