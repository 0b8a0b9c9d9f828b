#!/usr/bin/env python3
"""Broken netlist for the reset crossing check: a flop of the other clock samples a reset synchronizer's second stage."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--instance", default="u_resets.u_core_rst_fabric.sync_stage1")
    parser.add_argument("--source", default="u_resets.u_core_rst.reset_stage2")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # find the plain flop of the other clock and the synchronizer stage
    def instance(name):
        pattern = re.compile(r"  (\w+) \\(" + re.escape(name) + r"\S*)  \((.*?)\);\n", re.S)
        match = pattern.search(text)
        if match is None:
            sys.exit(f"reset crossing variant: no instance {name} in {arguments.netlist}")
        return match

    flop = instance(arguments.instance)
    source = instance(arguments.source)
    output = re.search(r"\.QN\(([^)]+)\)", source.group(3))
    if output is None:
        sys.exit(f"reset crossing variant: {source.group(2)} has no QN connection")

    # add a twin of the flop on the same clock that samples the stage, with its output left open
    pins = re.sub(r"\.QN\([^)]*\)", ".QN()", flop.group(3))
    pins = re.sub(r"\.D\([^)]*\)", f".D({output.group(1)})", pins)
    twin = f"  {flop.group(1)} \\{arguments.instance}_twin  ({pins});\n"
    text = text[:flop.end()] + twin + text[flop.end():]
    open(arguments.output, "w").write(text)
    print(f"reset crossing variant: a twin of {flop.group(2)} now samples {source.group(2)} directly")


if __name__ == "__main__":
    main()
