#!/usr/bin/env python3
"""Worst slack of each port group in sign-off's per-endpoint timing tables."""
import re
import sys
from pathlib import Path

# Group, mode, corner, check, endpoint pattern, startpoint pattern
GROUPS = [
    ("PHY capture setup", "func", "slow", "setup", r"u_link_rx\.rx_(data|dv)_reg.*/D$", r"^phy_rx"),
    ("PHY capture hold", "func", "fast", "hold", r"u_link_rx\.rx_(data|dv)_reg.*/D$", r"^phy_rx"),
    ("chain 7 scan-in setup", "func", "slow", "setup", r"/SCD$", r"^phy_rx_data\[7\]$"),
    ("chain 7 scan-in hold, shift", "shift", "fast", "hold", r"/SCD$", r"^phy_rx_data\[7\]$"),
    ("scan-in setup, every chain", "func", "slow", "setup", r"/SCD$", r"^phy_rx_data\[[0-7]\]$"),
    ("back-channel setup", "func", "slow", "output setup", r"^phy_bc", r"."),
    ("back-channel hold", "func", "fast", "output hold", r"^phy_bc", r"."),
    ("pixel bus setup", "func", "slow", "output setup", r"^pix_", r"."),
    ("pixel bus hold", "func", "fast", "output hold", r"^pix_", r"."),
    ("SPI and synthesizer outputs setup", "func", "slow", "output setup", r"^(spi_miso|syn_)", r"."),
    ("SPI and synthesizer outputs hold", "func", "fast", "output hold", r"^(spi_miso|syn_)", r"."),
    ("SPI inputs setup", "func", "slow", "setup", r".", r"^spi_"),
    ("synthesizer outputs setup", "func", "slow", "output setup", r"^syn_", r"."),
    ("SPI output setup", "func", "slow", "output setup", r"^spi_miso", r"."),
]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: port_figures.py SIGNOFF_TIMING_DIR")
    timing = Path(sys.argv[1])
    tables = {}
    failed = False
    for name, mode, corner, check, endpoint, startpoint in GROUPS:
        path = timing / mode / CORNERS[corner] / "sta.tsv"
        if path not in tables:
            if not path.is_file():
                sys.exit(f"port_figures: no table {path}")
            tables[path] = [line.rstrip("\n").split("\t") for line in open(path) if line.startswith("slack\t")]
        slacks = [(float(row[4]), row[5], row[6]) for row in tables[path]
                  if row[2] == check and re.search(endpoint, row[5]) and re.search(startpoint, row[6])]
        if not slacks:
            print(f"{name:38s} no path")
            failed = True
            continue
        slack, end, start = min(slacks)
        print(f"{name:38s} {slack:+8.4f} ns  {start} -> {end}")
    if failed:
        sys.exit("port_figures: a group matched no path")


if __name__ == "__main__":
    main()
