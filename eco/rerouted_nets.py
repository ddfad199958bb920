#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files, by the ports and registers they reach."""
import re
import sys


def net_routes(path):
    routes = {}
    with open(path) as source:
        text = source.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split(None, 1)[0]
        routes[name] = block
    return routes


def wire_length(block):
    """Routed wire length of a DEF net in microns, vias aside."""
    total = 0
    for segment in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                total += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return total / 1000.0


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: rerouted_nets.py START.def FINAL.def WATCH_REGEX")
    start = net_routes(sys.argv[1])
    final = net_routes(sys.argv[2])
    watch = re.compile(sys.argv[3])
    changed = sorted(name for name in start if name in final and start[name] != final[name])
    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    print(f"nets in start {len(start)}, in final {len(final)}")
    print(f"changed {len(changed)}, removed {len(removed)}, added {len(added)}")
    watched = [name for name in changed if watch.search(start[name])]
    print(f"changed nets that reach {sys.argv[3]}: {len(watched)}")
    for name in watched:
        print(f"  {name}")
    for name in changed:
        print(f"changed {name}: {wire_length(start[name]):.1f} um to {wire_length(final[name]):.1f} um")
    for name in added:
        print(f"added {name}: {wire_length(final[name]):.1f} um")
    extra = sum(wire_length(final[name]) - wire_length(start[name]) for name in changed)
    extra += sum(wire_length(final[name]) for name in added)
    print(f"wire added: {extra:.1f} um")


if __name__ == "__main__":
    main()
