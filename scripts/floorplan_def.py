#!/usr/bin/env python3
"""Floorplan DEF of a layout: its outline, rows, tracks, pins and macros."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="DEF of the floorplan stage")
    parser.add_argument("output")
    parser.add_argument("--macro", action="append", required=True, help="master name of a macro to keep")
    args = parser.parse_args()

    section = None
    kept = []
    components = []
    for line in open(args.source):
        head = line.split()
        if not head:
            kept.append(line)
            continue

        # keep the macros of the component list, drop every net
        if head[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
            section = head[0]
            continue
        if section and head[0] == "END" and len(head) > 1 and head[1] == section:
            if section == "COMPONENTS":
                kept.append(f"COMPONENTS {len(components)} ;\n")
                kept.extend(components)
                kept.append("END COMPONENTS\n")
            section = None
            continue
        if section == "COMPONENTS":
            if head[0] != "-":
                sys.exit(f"floorplan_def: component entry over several lines: {line.strip()}")
            if not line.rstrip().endswith(";"):
                sys.exit(f"floorplan_def: component entry without its end: {line.strip()}")
            if head[2] in args.macro:
                if not re.search(r"\+ (FIXED|PLACED)", line):
                    sys.exit(f"floorplan_def: macro {head[1]} has no place")
                components.append(line)
            continue
        if section:
            continue
        kept.append(line)

    if section:
        sys.exit(f"floorplan_def: {args.source} ends inside {section}")
    if not components:
        sys.exit(f"floorplan_def: no macro of {args.macro} in {args.source}")
    with open(args.output, "w") as out:
        out.writelines(kept)
    print(f"floorplan_def: {len(components)} macros kept in {args.output}")


if __name__ == "__main__":
    main()
