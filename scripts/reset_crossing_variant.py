#!/usr/bin/env python3
"""Broken netlist for the reset crossing check: a second flop samples a reset copy's first stage."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--instance", default="u_resets.u_core_rst_fabric.sync_stage1")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # find the plain flop that resynchronizes the copy
    pattern = re.compile(r"  (\w+) \\(" + re.escape(arguments.instance) + r"\S*)  \((.*?)\);\n", re.S)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"reset crossing variant: no instance {arguments.instance} in {arguments.netlist}")

    # add a twin on the same clock and data, with its output left open
    pins = re.sub(r"\.QN\(\w+\)", ".QN()", match.group(3))
    twin = f"  {match.group(1)} \\{arguments.instance}_twin  ({pins});\n"
    text = text[:match.end()] + twin + text[match.end():]
    open(arguments.output, "w").write(text)
    print(f"reset crossing variant: {match.group(2)} now has a twin that also samples the copy")


if __name__ == "__main__":
    main()
