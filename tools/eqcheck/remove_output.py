#!/usr/bin/env python3
"""Netlist copy without one output port"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_output.py NETLIST PORT OUTPUT")
    source, port, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # the port list of the first module
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_output: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_output: {port} is not a port of {source}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    # the declaration becomes a wire, which the netlist may still drive
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"remove_output: no output declaration of {port} in {source}")

    with open(target, "w") as handle:
        handle.write(text)
    print(f"remove_output: {target} without {port}")


if __name__ == "__main__":
    main()
