#!/usr/bin/env python3
"""Netlist, SDF, models and fault sites of an MBIST run on the final layout."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from gate_netlist import plain_netlist, plain_sdf, timed_models  # noqa: E402
from fault_sites import netlist_sites, write  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("folder")
    args = parser.parse_args()

    netlist, names = plain_netlist(args.netlist, args.folder, "mbist")
    plain_sdf(args.sdf, names, args.folder, "mbist")
    write(netlist_sites(netlist, names), os.path.join(args.folder, "fault_sites.svh"))
    with open(os.path.join(args.folder, "models.txt"), "w") as out:
        out.write("\n".join(timed_models(netlist, args.folder)) + "\n")


if __name__ == "__main__":
    main()
