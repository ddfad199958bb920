"""Netlist and SDF copies of the final layout that Icarus can annotate."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from scan_sim import physical_shells  # noqa: E402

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


def plain_netlist(netlist, folder, label):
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
    print(f"{label}: {len(names)} instances renamed, {dropped} without connections left out")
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


def plain_sdf(sdf, names, folder, label):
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
        sys.exit(f"{label}: {missing} SDF instances are not in the netlist")
    print(f"{label}: {dropped_pads} wires at the pads and {dropped_wires} under 5 ps left out of the SDF copy")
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
