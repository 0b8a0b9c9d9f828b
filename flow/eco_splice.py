#!/usr/bin/env python3
"""Splice of the ECO routes into the connected DEF"""

import argparse
import re
import sys


def sections(path):
    """Split a DEF into its sections, each from its keyword line to its END line."""
    with open(path) as handle:
        lines = handle.readlines()
    found = {}
    name = None
    start = 0
    for index, line in enumerate(lines):
        word = line.split(" ", 1)[0].strip()
        if name is None and word in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            name = word
            start = index
        elif name is not None and line.startswith("END " + name):
            found[name] = (start, index)
            name = None
    return lines, found


def net_entries(lines, bounds):
    """Give the entries of a NETS section by net name, in order, each as its list of lines."""
    entries = {}
    order = []
    current = None
    for line in lines[bounds[0] + 1:bounds[1]]:
        if line.startswith("    - "):
            current = line.split()[1]
            entries[current] = []
            order.append(current)
        entries[current].append(line)
    return entries, order


def connections(entry):
    """Give the instance pins of a net entry."""
    text = "".join(entry)
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def points(entry):
    """Give every point of a net's routes."""
    found = []
    last = (None, None)
    for line in entry:
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line.split("RECT")[0]):
            if not re.fullmatch(r"-?\d+|\*", x) or not re.fullmatch(r"-?\d+|\*", y):
                continue
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            found.append(last)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the database that the ECO starts from")
    parser.add_argument("--connected", required=True, help="DEF with the spares connected and the ECO nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the ECO nets")
    parser.add_argument("--nets", required=True, help="the ECO nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        eco_names = [line.split("\t")[0].strip() for line in handle if line.strip()]
    print("splice: %d ECO nets from %s" % (len(eco_names), args.nets))

    connected, connected_sections = sections(args.connected)
    routed, routed_sections = sections(args.routed)
    connected_nets, order = net_entries(connected, connected_sections["NETS"])
    routed_nets, _ = net_entries(routed, routed_sections["NETS"])

    # Take the routes of the ECO nets, which must join the same pins as in the connected DEF.
    failures = []
    low_x = low_y = None
    high_x = high_y = None
    for name in eco_names:
        if name not in connected_nets or name not in routed_nets:
            failures.append("%s is missing from %s" % (name, args.connected if name not in connected_nets else args.routed))
            continue
        if connections(connected_nets[name]) != connections(routed_nets[name]):
            failures.append("%s joins other pins in %s" % (name, args.routed))
            continue
        connected_nets[name] = routed_nets[name]
        for x, y in points(routed_nets[name]):
            low_x = x if low_x is None else min(low_x, x)
            low_y = y if low_y is None else min(low_y, y)
            high_x = x if high_x is None else max(high_x, x)
            high_y = y if high_y is None else max(high_y, y)
    if failures:
        sys.exit("splice: FAIL, %s" % "; ".join(failures))

    start_nets_lines = connected[:connected_sections["NETS"][0] + 1]
    body = [line for name in order for line in connected_nets[name]]
    spliced = start_nets_lines + body + connected[connected_sections["NETS"][1]:]
    with open(args.out, "w") as handle:
        handle.writelines(spliced)
    print("splice: %s written" % args.out)

    # Compare with the start: the cells, pins and supply wiring must be its own, and every net
    # outside the ECO must keep its wires.
    start, start_sections = sections(args.start)
    out, out_sections = sections(args.out)
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        first, last = start_sections[name]
        other_first, other_last = out_sections[name]
        if start[first:last + 1] != out[other_first:other_last + 1]:
            sys.exit("splice: FAIL, the %s differ from %s" % (name, args.start))
        print("splice: %s as in the start, %d lines" % (name, last - first + 1))
    start_nets, _ = net_entries(start, start_sections["NETS"])
    out_nets, _ = net_entries(out, out_sections["NETS"])
    eco_set = set(eco_names)
    changed = [name for name, entry in start_nets.items() if name not in eco_set and out_nets.get(name) != entry]
    added = [name for name in out_nets if name not in start_nets and name not in eco_set]
    print("splice: %d nets of the start outside the ECO with other wires or pins, %d nets added outside it%s"
          % (len(changed), len(added), (": " + " ".join((changed + added)[:10])) if changed or added else ""))
    if low_x is not None:
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "".join(out[:50]), re.M).group(1))
        print("splice: ECO routes within (%.1f, %.1f) to (%.1f, %.1f) um"
              % (low_x / units, low_y / units, high_x / units, high_y / units))
    if changed or added:
        sys.exit("splice: FAIL, the change did not stay on its own nets")


if __name__ == "__main__":
    main()
