#!/usr/bin/env python3
"""Parasitics of the routed block with the input port nets short."""

import argparse
import re
import sys

# The hold arcs are written from a copy of the parasitics in which every resistor of an input
# port net, clocks aside, is 1 mohm. The capacitance stays, so the pin capacitance of the model
# is unchanged, and the arc starts at the first cell with the slew that the top's driver gives.
SHORT_OHM = "0.001"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="parasitics of the routed block")
    parser.add_argument("output", help="copy with the input port nets short")
    parser.add_argument("--keep", action="append", default=[], help="input port whose net stays as routed")
    arguments = parser.parse_args()

    names = {}
    net_lines = []
    shorted = []
    kept = []
    resistors = 0

    # Write one net: short its resistors if it carries an input port that is not kept.
    def flush(output):
        nonlocal resistors
        if not net_lines:
            return
        ports = []
        section = None
        for line in net_lines:
            fields = line.split()
            if line.startswith("*"):
                section = fields[0]
                if section == "*P" and len(fields) >= 3 and fields[2] == "I":
                    ports.append(names.get(fields[1], fields[1]).replace("\\", ""))
        short = [port for port in ports if port not in arguments.keep]
        kept.extend(port for port in ports if port in arguments.keep)
        section = None
        for line in net_lines:
            if line.startswith("*"):
                section = line.split()[0]
            elif short and section == "*RES" and line.strip():
                fields = line.split()
                fields[3] = SHORT_OHM
                line = " ".join(fields) + "\n"
                resistors += 1
            output.write(line)
        shorted.extend(short)
        net_lines.clear()

    with open(arguments.spef) as source, open(arguments.output, "w") as output:
        in_map = False
        in_net = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"^\*\d+\s", line):
                in_map = False
            if in_map:
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
            if line.startswith("*D_NET"):
                in_net = True
            if in_net:
                net_lines.append(line)
                if line.startswith("*END"):
                    flush(output)
                    in_net = False
            else:
                output.write(line)
        if in_net:
            sys.exit("views port nets: %s ends inside a net" % arguments.spef)

    missing = sorted(set(arguments.keep) - set(kept))
    if missing:
        sys.exit("views port nets: no net of the kept ports %s in %s" % (", ".join(missing), arguments.spef))
    if not shorted:
        sys.exit("views port nets: no input port net in %s" % arguments.spef)
    print("views port nets: %d input port nets short (%d resistors), %d kept as routed (%s)"
          % (len(shorted), resistors, len(kept), ", ".join(sorted(kept))))


if __name__ == "__main__":
    main()
