#!/usr/bin/env python3
"""Capacitance and leakage of the kit's decap cells, from ngspice and from Liberty."""
import argparse
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

PDK = "ihp-sg13g2"
FREQUENCY = 1.0e6
CORNERS = [
    ("typ", "mos_tt", 1.20, 25, "sg13g2_stdcell_typ_1p20V_25C.lib"),
    ("slow", "mos_ss", 1.08, 125, "sg13g2_stdcell_slow_1p08V_125C.lib"),
    ("fast", "mos_ff", 1.32, -40, "sg13g2_stdcell_fast_1p32V_m40C.lib"),
]
SUFFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class DataError(Exception):
    pass


def spice_value(text):
    match = re.fullmatch(r"([-+\d.eE]+?)(meg|[fpnum]?)", text.lower())
    if not match:
        raise DataError(f"cannot read SPICE value '{text}'")
    scale = 1e6 if match[2] == "meg" else SUFFIXES[match[2]]
    return float(match[1]) * scale


def subcircuit_devices(netlist, cell):
    lines = netlist.read_text().replace("\n+", " ").splitlines()
    start = next((i for i, line in enumerate(lines) if re.match(rf"\.subckt\s+{cell}\s", line, re.I)), None)
    if start is None:
        raise DataError(f"{cell} is not defined in {netlist}")
    devices = []
    for line in lines[start + 1:]:
        if re.match(r"\.ends", line, re.I):
            break
        fields = line.split()
        if not fields or fields[0][0].upper() not in "XM":
            continue
        params = dict(field.split("=", 1) for field in fields if "=" in field)
        devices.append({
            "name": fields[0],
            "model": fields[5],
            "w_um": spice_value(params["w"]) * 1e6,
            "l_um": spice_value(params["l"]) * 1e6,
            "fingers": int(params.get("ng", "1")),
            "multiplier": int(params.get("m", "1")),
        })
    if not devices:
        raise DataError(f"{cell} in {netlist} contains no transistors")
    return devices


def liberty_leakage_nw(liberty, cell):
    text = liberty.read_text()
    unit = re.search(r"leakage_power_unit\s*:\s*\"?\s*([\d.]+)\s*([munpf]?)W", text)
    if not unit:
        raise DataError(f"no leakage_power_unit in {liberty}")
    scale = float(unit[1]) * SUFFIXES[unit[2].lower()] / 1e-9
    block = re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)\s*\{{(.*?)\bcell\s*\(", text, re.S)
    value = re.search(r"cell_leakage_power\s*:\s*([-+\d.eE]+)\s*;", block[1]) if block else None
    if not value:
        raise DataError(f"no cell_leakage_power for {cell} in {liberty}")
    return float(value[1]) * scale


def simulate(build, deck_name, deck, env):
    deck_path = build / f"{deck_name}.cir"
    deck_path.write_text(deck)
    try:
        run = subprocess.run(["ngspice", "-b", deck_path.name], cwd=build, env=env,
                             capture_output=True, text=True, timeout=60)
    except subprocess.TimeoutExpired:
        raise DataError(f"ngspice timed out on {deck_path}")
    log_path = build / f"{deck_name}.log"
    log_path.write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise DataError(f"ngspice failed on {deck_path} (exit {run.returncode}), see {log_path}")
    results = {}
    for key in ("leakage", "capacitance"):
        match = re.search(rf"^{key}\s+([-+\d.eE]+)\s*$", run.stdout, re.M)
        if not match:
            raise DataError(f"no {key} result in {log_path}")
        results[key] = float(match[1])
    return results


def main():
    repository = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", type=Path, default=repository / "build/eco/decap")
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
    parser.add_argument("--def", dest="def_file", type=Path, help="layout whose decap cells are counted")
    parser.add_argument("--power-mw", type=float, help="core power at the slow corner, for the charge per cycle")
    parser.add_argument("--period-ns", type=float, default=10.0)
    args = parser.parse_args()

    # kit files
    if "PDK_ROOT" not in os.environ:
        raise DataError("PDK_ROOT is not set")
    pdk_root = Path(os.environ["PDK_ROOT"])
    kit = pdk_root / PDK
    netlist = kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    spice_dir = kit / "libs.tech/ngspice"
    corner_lib = spice_dir / "models/cornerMOSlv.lib"
    liberty_dir = kit / "libs.ref/sg13g2_stdcell/lib"
    for path in (netlist, spice_dir / ".spiceinit", corner_lib):
        if not path.is_file():
            raise DataError(f"missing kit file {path}")
    sources = {
        "netlist": str(netlist.relative_to(pdk_root)),
        "spiceinit": str((spice_dir / ".spiceinit").relative_to(pdk_root)),
        "models": str(corner_lib.relative_to(pdk_root)),
    }

    corners = []
    corner_text = corner_lib.read_text()
    for corner in CORNERS:
        if re.search(rf"^\.lib\s+{corner[1]}\s*$", corner_text, re.M | re.I):
            corners.append(corner)
        else:
            print(f"note: {corner_lib} has no section {corner[1]}, corner {corner[0]} skipped")

    # The kit's own .spiceinit loads the PSP103 OSDI models and expands $PDK_ROOT/$PDK,
    # so ngspice is pointed at it instead of a copy in the build folder.
    env = dict(os.environ, PDK=PDK, SPICE_USERINIT_DIR=str(spice_dir), OMP_NUM_THREADS="1")
    args.build.mkdir(parents=True, exist_ok=True)

    cells = {}
    for cell in args.cells:
        devices = subcircuit_devices(netlist, cell)
        gate_area = sum(device["w_um"] * device["l_um"] * device["multiplier"] for device in devices)
        cells[cell] = {"devices": devices, "gate_area_um2": round(gate_area, 4), "corners": {}}

        for name, section, voltage, temperature, liberty_name in corners:
            deck = "\n".join([
                f"* {cell} between VDD and VSS, {name} corner",
                f".lib {corner_lib} {section}",
                f".include {netlist}",
                f".temp {temperature}",
                f"Xcell vdd 0 {cell}",
                f"Vsupply vdd 0 dc {voltage} ac 1",
                ".control",
                "op",
                "let leakage = -i(Vsupply)",
                "echo \"leakage $&leakage\"",
                f"ac lin 1 {FREQUENCY} {FREQUENCY}",
                "let capacitance = -imag(i(Vsupply)) / (2 * pi * frequency)",
                "echo \"capacitance $&capacitance\"",
                ".endc",
                ".end",
                "",
            ])
            results = simulate(args.build, f"{cell}_{name}", deck, env)
            if not results["capacitance"] > 0:
                raise DataError(f"{cell} {name}: capacitance {results['capacitance']} F is not positive")
            if not results["leakage"] >= 0:
                raise DataError(f"{cell} {name}: leakage {results['leakage']} A is negative")

            liberty = liberty_dir / liberty_name
            sources[f"liberty_{name}"] = str(liberty.relative_to(pdk_root))
            cells[cell]["corners"][name] = {
                "model_section": section,
                "voltage_v": voltage,
                "temperature_c": temperature,
                "capacitance_ff": round(results["capacitance"] * 1e15, 3),
                "leakage_current_na": round(results["leakage"] * 1e9, 4),
                "leakage_power_nw": round(results["leakage"] * voltage * 1e9, 4),
                "liberty_leakage_power_nw": round(liberty_leakage_nw(liberty, cell), 4),
            }

    # report
    print(f"{'cell':16} {'corner':6} {'C (fF)':>8} {'I (nA)':>8} {'P sim (nW)':>11} {'P lib (nW)':>11}")
    for cell, data in cells.items():
        for name, row in data["corners"].items():
            print(f"{cell:16} {name:6} {row['capacitance_ff']:8.2f} {row['leakage_current_na']:8.3f}"
                  f" {row['leakage_power_nw']:11.3f} {row['liberty_leakage_power_nw']:11.3f}")
    for cell, data in cells.items():
        typical = data["corners"].get("typ")
        if typical:
            density = typical["capacitance_ff"] / data["gate_area_um2"]
            print(f"{cell}: gate area {data['gate_area_um2']:.2f} um2, {density:.1f} fF/um2 at typ")

    summary = {}
    if args.def_file:
        summary = layout_totals(args.def_file, cells, args.power_mw, args.period_ns)

    output = args.build / "decap_data.json"
    output.write_text(json.dumps({"frequency_hz": FREQUENCY, "sources": sources, "cells": cells,
                                  "layout": summary}, indent=2) + "\n")
    print(f"wrote {output}")


def layout_totals(def_file, cells, power_mw, period_ns):
    counts = dict.fromkeys(cells, 0)
    in_components = False
    for line in def_file.read_text().splitlines():
        line = line.strip()
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.startswith("-"):
            fields = line.split()
            if len(fields) > 2 and fields[2] in counts:
                counts[fields[2]] += 1
    if not any(counts.values()):
        raise DataError(f"{def_file} holds no decap cell")
    summary = {"counts": counts, "corners": {}}
    print(f"{def_file}: " + ", ".join(f"{count} {cell}" for cell, count in counts.items()))
    for name in next(iter(cells.values()))["corners"]:
        capacitance = sum(counts[cell] * cells[cell]["corners"][name]["capacitance_ff"] for cell in cells) * 1e-6
        leakage = sum(counts[cell] * cells[cell]["corners"][name]["liberty_leakage_power_nw"] for cell in cells) * 1e-3
        voltage = next(iter(cells.values()))["corners"][name]["voltage_v"]
        summary["corners"][name] = {"capacitance_nf": round(capacitance, 4), "leakage_uw": round(leakage, 3)}
        print(f"{name}: {capacitance:.3f} nF, leakage {leakage:.2f} uW (Liberty)")
        if name == "slow" and power_mw:
            charge = power_mw / voltage * period_ns
            held = capacitance * 1e3 * voltage * 0.05
            summary["charge_per_cycle_pc"] = round(charge, 1)
            summary["charge_at_5pct_droop_pc"] = round(held, 1)
            print(f"slow: {charge:.1f} pC drawn per {period_ns:g} ns cycle at {power_mw:g} mW and {voltage} V; "
                  f"the decap cells give {held:.1f} pC for a 5% droop ({held / charge:.1%} of a cycle's charge)")
    return summary


if __name__ == "__main__":
    try:
        main()
    except (DataError, OSError, KeyError, ValueError) as error:
        print(f"decap_data: {error}", file=sys.stderr)
        sys.exit(1)
