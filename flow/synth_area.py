#!/usr/bin/env python3
"""Cell count and area of the synthesized chip, and the core size they call for."""
import json
import math
import re
import sys

SCAN_FLOP_AREA = 63.504
UTILIZATION = 0.52
GROWTH = 1.20
PAD_RING_DEPTH = 420.0
PAD_LIMITED_DIE = 2680.0

stat_path, out_path, *liberty_paths = sys.argv[1:]

areas = {}
for path in liberty_paths:
    text = open(path).read()
    for name, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{.*?area\s*:\s*([\d.]+)", text, re.S):
        areas[name] = float(area)

module = next(iter(json.load(open(stat_path))["modules"].values()))
counts = module["num_cells_by_type"]

pads = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_IOPad"))
macros = {cell: n for cell, n in counts.items() if cell.startswith("RM_IHPSG13")}
logic = {cell: n for cell, n in counts.items() if cell not in macros and not cell.startswith("sg13g2_IOPad")}
buffers = {cell: n for cell, n in logic.items() if re.match(r"sg13g2_buf_\d+$", cell)}
flops = {cell: n for cell, n in logic.items() if re.match(r"sg13g2_s?df", cell)}

macro_area = sum(areas[cell] * n for cell, n in macros.items())
cell_area = sum(areas[cell] * n for cell, n in logic.items() if cell not in buffers)
scan_area = cell_area + sum((SCAN_FLOP_AREA - areas[cell]) * n for cell, n in flops.items() if not cell.startswith("sg13g2_sdf"))

core_area = (macro_area + GROWTH * scan_area) / UTILIZATION
core_width = math.ceil(math.sqrt(core_area) / 10.0) * 10.0
die_width = max(core_width + 2 * PAD_RING_DEPTH, PAD_LIMITED_DIE)
placed_utilization = (macro_area + scan_area) / core_width ** 2

figures = [
    ("logic_cells", sum(logic.values())),
    ("logic_cells_without_buffers", sum(logic.values()) - sum(buffers.values())),
    ("buffers", sum(buffers.values())),
    ("flops", sum(flops.values())),
    ("pads", pads),
    ("macros", sum(macros.values())),
    ("cell_area_um2", round(cell_area, 1)),
    ("scan_cell_area_um2", round(scan_area, 1)),
    ("macro_area_um2", round(macro_area, 1)),
    ("core_width_um", core_width),
    ("die_width_um", die_width),
    ("placed_utilization_pct", round(100 * placed_utilization, 1)),
]
with open(out_path, "w") as out:
    for key, value in figures:
        out.write(f"{key} {value}\n")
        print(f"{key:30s} {value}")
