#!/usr/bin/env python3
"""Worst clock pin slew of registers, SRAMs, clock gates and the clock mux against a limit (ns)."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_pins.py REPORT LIMIT_NS")
    report, limit = sys.argv[1], float(sys.argv[2])
    with open(report) as source:
        text = source.read()

    found = {}
    for kind, count, slew, pin in re.findall(r"^(registers|macros|gates|muxes)\s+clock pins\s+(\d+)\s+worst (\S+) at (\S+)$",
                                             text, re.M):
        found[kind] = (int(count), float(slew), pin)
    missing = [kind for kind in ("registers", "macros", "gates", "muxes") if kind not in found or found[kind][0] == 0]
    if missing:
        sys.exit(f"clock_pins: no clock pin slew for {' and '.join(missing)} in {report}")

    failed = False
    for kind, (count, slew, pin) in found.items():
        verdict = "over the limit" if slew > limit else "within the limit"
        print(f"clock_pins: {kind}: {count} pins, worst {slew * 1000:.1f} ps at {pin}, {verdict} of {limit * 1000:.0f} ps")
        failed |= slew > limit
    if failed:
        sys.exit(1)
    print("CLOCK PINS PASS")


if __name__ == "__main__":
    main()
