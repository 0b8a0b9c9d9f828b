#!/usr/bin/env python3
"""Port timing of the Liberty model against the routed block."""

import argparse
import csv
import sys


def read_ports(path):
    with open(path, newline="") as handle:
        return {row["port"]: row for row in csv.DictReader(handle)}


def value(row, column):
    text = row[column]
    return float(text) if text else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="port timing of the routed block")
    parser.add_argument("--model", required=True, help="port timing of the model in its wrapper")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="optimism allowed, in ps")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    block = read_ports(arguments.block)
    model = read_ports(arguments.model)
    faults = []
    if set(block) != set(model):
        faults.append("ports differ: %s only in the block, %s only in the model"
                      % (sorted(set(block) - set(model))[:5], sorted(set(model) - set(block))[:5]))

    # Count a change that makes the model optimistic as negative: a later allowed input arrival
    # or an earlier output arrival for setup, and the reverse for hold. A model may be pessimistic,
    # which costs the top margin only, but never optimistic beyond the tolerance.
    rows = []
    for name in sorted(set(block) & set(model)):
        direction = block[name]["direction"]
        for side in ["late", "early"]:
            flat = value(block[name], side + "_ps")
            abstract = value(model[name], side + "_ps")
            if flat is None and abstract is None:
                continue
            if flat is None or abstract is None:
                faults.append("%s %s: %s in the block, %s in the model" % (name, side, flat, abstract))
                continue
            optimism = 1 if (direction == "input") == (side == "late") else -1
            difference = (flat - abstract) * optimism
            rows.append((name, direction, side, flat, abstract, difference))
            if difference < -arguments.tolerance:
                faults.append("%s %s: block %.1f ps, model %.1f ps" % (name, side, flat, abstract))

    with open(arguments.report, "w") as handle:
        handle.write("port,direction,side,block_ps,model_ps,model_pessimism_ps\n")
        for row in rows:
            handle.write("%s,%s,%s,%.1f,%.1f,%.1f\n" % row)

    for side in ["late", "early"]:
        for direction in ["input", "output"]:
            chosen = [row for row in rows if row[1] == direction and row[2] == side]
            if not chosen:
                continue
            low = min(chosen, key=lambda row: row[5])
            high = max(chosen, key=lambda row: row[5])
            print("views compare %s: %-6s %-5s %4d ports, model pessimism %+6.1f ps (%s) to %+6.1f ps (%s)"
                  % (arguments.corner, direction, side, len(chosen), low[5], low[0], high[5], high[0]))

    for fault in faults[:20]:
        print("views compare %s FAIL: %s" % (arguments.corner, fault))
    if faults:
        print("views compare %s FAIL: %d port arcs optimistic by more than %.1f ps, or missing"
              % (arguments.corner, len(faults), arguments.tolerance))
        return 1
    print("views compare %s PASS: no port arc optimistic by more than %.1f ps of %d"
          % (arguments.corner, arguments.tolerance, len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
