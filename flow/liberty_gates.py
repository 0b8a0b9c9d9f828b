#!/usr/bin/env python3
# Clock gates without conditional arcs

import argparse
import gzip
import re
import sys


def open_text(path, mode):
    if path.endswith(".gz"):
        return gzip.open(path, mode + "t")
    return open(path, mode)


def depth_change(line):
    return line.count("{") - line.count("}")


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty file, removing when and sdf_cond "
                                     "from the CLK to GCLK arcs of the ICG cells.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open_text(args.source, "r") as handle:
        lines = handle.readlines()

    output = []
    changed = {}
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    group = None
    group_depth = 0
    depth = 0
    for line in lines:
        # buffer each timing group of an ICG output pin until it closes
        if group is not None:
            group.append(line)
            depth += depth_change(line)
            if depth == group_depth:
                text = "".join(group)
                if re.search(r'^\s*related_pin\s*:\s*"?CLK"?\s*;', text, re.M):
                    kept = [entry for entry in group if not re.match(r"\s*(when|sdf_cond)\s*:", entry)]
                    removed = len(group) - len(kept)
                    if removed:
                        changed[cell] = changed.get(cell, 0) + 1
                    group = kept
                output.extend(group)
                group = None
            continue

        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and depth == 1:
            cell = match.group(1) if match.group(1).startswith("ICG") else None
            cell_depth = depth
        elif cell and depth == cell_depth + 1:
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                pin_depth = depth
        if cell and pin == "GCLK" and depth == pin_depth + 1 and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            group = [line]
            group_depth = depth
            depth += depth_change(line)
            continue

        output.append(line)
        depth += depth_change(line)
        if cell and depth <= cell_depth:
            cell = None
            pin = None
        elif pin and depth <= pin_depth:
            pin = None

    # report the arcs made unconditional
    for name, count in sorted(changed.items()):
        print(f"liberty gates: {name}: {count} CLK to GCLK arcs made unconditional")
    if not changed:
        print(f"liberty gates FAIL: no conditional CLK to GCLK arc of an ICG cell in {args.source}")
        return 1

    with open_text(args.target, "w") as handle:
        handle.writelines(output)
    print(f"liberty gates: {len(changed)} cells changed, written to {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
