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
        print(f"changed {name}")


if __name__ == "__main__":
    main()
