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
    parser.add_argument("--delivered", help="port timing of the routed block with the delivered constraints")
    parser.add_argument("--slack", help="worst setup and hold slack of the routed block")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="optimism allowed, in ps")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    label = "%s %s" % (arguments.mode, arguments.corner)

    block = read_ports(arguments.block)
    model = read_ports(arguments.model)
    faults = []

    # The bound on optimism must lie below the block's own margins, or a model could hide a miss.
    if arguments.slack:
        with open(arguments.slack) as handle:
            slacks = dict((line.split()[0], float(line.split()[1])) for line in handle if line.strip())
        for check in ["setup", "hold"]:
            if check not in slacks:
                faults.append("no %s slack in %s" % (check, arguments.slack))
            elif slacks[check] <= arguments.tolerance:
                faults.append("the %s margin of the block, %.1f ps, is not above the bound of %.1f ps"
                              % (check, slacks[check], arguments.tolerance))
        print("views compare %s: block setup %+.1f ps, hold %+.1f ps, bound on optimism %.1f ps"
              % (label, slacks.get("setup", float("nan")), slacks.get("hold", float("nan")), arguments.tolerance))

    # The delivered constraints must time the flat block exactly as the project's own do.
    if arguments.delivered:
        delivered = read_ports(arguments.delivered)
        if set(delivered) != set(block):
            faults.append("the delivered constraints time other ports than the block's own")
        worst = (0.0, None)
        for name in sorted(set(block) & set(delivered)):
            for side in ["late", "early"]:
                own = value(block[name], side + "_ps")
                given = value(delivered[name], side + "_ps")
                if (own is None) != (given is None):
                    faults.append("%s %s: %s with the own constraints, %s with the delivered ones"
                                  % (name, side, own, given))
                elif own is not None and abs(own - given) > worst[0]:
                    worst = (abs(own - given), "%s %s" % (name, side))
        print("views compare %s: delivered constraints differ from the own by at most %.1f ps (%s)"
              % (label, worst[0], worst[1] or "none"))
        if worst[0] > 0.5:
            faults.append("the delivered constraints move %s by %.1f ps" % (worst[1], worst[0]))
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
                  % (label, direction, side, len(chosen), low[5], low[0], high[5], high[0]))

    if rows:
        worst = min(rows, key=lambda row: row[5])
        print("views compare %s: worst arc %s %s %s, model pessimism %+.1f ps"
              % (label, worst[0], worst[1], worst[2], worst[5]))

    for fault in faults[:20]:
        print("views compare %s FAIL: %s" % (label, fault))
    if faults:
        print("views compare %s FAIL: %d faults: port arcs optimistic by more than %.1f ps, missing arcs or constraints"
              % (label, len(faults), arguments.tolerance))
        return 1
    print("views compare %s PASS: no port arc optimistic by more than %.1f ps of %d"
          % (label, arguments.tolerance, len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
