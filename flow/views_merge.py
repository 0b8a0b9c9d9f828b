#!/usr/bin/env python3
"""Timing model with the hold arcs of a second model."""

import argparse
import re
import sys

TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\S+?)\s*;")
RELATED_PIN = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TEMPLATE = re.compile(r"^\s*lu_table_template\s*\(\s*(\w+)\s*\)\s*\{")
TEMPLATE_USE = re.compile(r"(_constraint\s*\(\s*)(\w+)(\s*\))")
CAPACITANCE = re.compile(r"^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;")


def depth_change(line):
    return line.count("{") - line.count("}")


def read_groups(path):
    """Return the lines, the templates, the hold groups of each pin by related pin and type, and the pin capacitances."""
    with open(path) as handle:
        lines = handle.readlines()
    templates = {}
    holds = {}
    capacitances = {}
    index = 0
    pin = None
    pin_depth = None
    depth = 0
    while index < len(lines):
        line = lines[index]
        template = TEMPLATE.match(line)
        if template:
            end = group_end(lines, index)
            templates[template.group(1)] = lines[index:end]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            pin_depth = depth
        capacitance = CAPACITANCE.match(line)
        if pin and capacitance and pin not in capacitances:
            capacitances[pin] = float(capacitance.group(1))
        if pin and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            end = group_end(lines, index)
            group = lines[index:end]
            kind, related = group_key(group)
            if kind.startswith("hold_"):
                key = (pin, related, kind)
                if key in holds:
                    sys.exit("views merge: %s has two %s arcs of %s" % (pin, kind, related))
                holds[key] = (index, end, group)
        depth += depth_change(line)
        if pin is not None and depth <= pin_depth:
            pin = None
        index += 1
    return lines, templates, holds, capacitances


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += depth_change(lines[index])
        if depth == 0:
            return index + 1
    sys.exit("views merge: a group at line %d never closes" % (start + 1))


def group_key(group):
    kind = related = None
    for line in group:
        match = TIMING_TYPE.match(line)
        if match:
            kind = match.group(1)
        match = RELATED_PIN.match(line)
        if match:
            related = match.group(1)
    return kind or "", related or ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="model of the routed block")
    parser.add_argument("hold_model", help="model whose hold arcs replace those of the first")
    parser.add_argument("output")
    arguments = parser.parse_args()

    lines, _, holds, capacitances = read_groups(arguments.model)
    _, hold_templates, hold_arcs, hold_capacitances = read_groups(arguments.hold_model)

    # The hold model must load its pins as the full model does, or its arcs start at another slew.
    if set(capacitances) != set(hold_capacitances):
        sys.exit("views merge: the two models have other pins")
    for pin, capacitance in capacitances.items():
        if abs(hold_capacitances[pin] - capacitance) > 0.01 * capacitance + 0.001:
            sys.exit("views merge: %s has %g fF in the full model and %g fF in the hold model"
                     % (pin, capacitance, hold_capacitances[pin]))
    if set(holds) != set(hold_arcs):
        only = sorted(set(holds) ^ set(hold_arcs))[:5]
        sys.exit("views merge: the two models have other hold arcs, such as %s" % only)
    if not holds:
        sys.exit("views merge: %s has no hold arcs" % arguments.model)

    # Rename the templates of the hold model, so that they stand beside the first model's own.
    renamed = {name: "hold_" + name for name in hold_templates}
    used = set()
    replacements = {}
    for key, (start, end, _) in holds.items():
        group = hold_arcs[key][2]
        new_group = []
        for line in group:
            match = TEMPLATE_USE.search(line)
            if match:
                if match.group(2) not in renamed:
                    sys.exit("views merge: template %s of %s is not defined" % (match.group(2), key[0]))
                used.add(match.group(2))
                line = TEMPLATE_USE.sub(lambda m: m.group(1) + renamed[m.group(2)] + m.group(3), line)
            new_group.append(line)
        replacements[start] = (end, new_group)

    with open(arguments.output, "w") as output:
        index = 0
        placed_templates = False
        while index < len(lines):
            line = lines[index]
            if not placed_templates and TEMPLATE.match(line):
                for name in sorted(used):
                    text = "".join(hold_templates[name])
                    output.write(TEMPLATE.sub(lambda m: m.group(0).replace(name, renamed[name]), text, count=1))
                placed_templates = True
            if index in replacements:
                end, group = replacements[index]
                output.writelines(group)
                index = end
                continue
            output.write(line)
            index += 1
    if not placed_templates:
        sys.exit("views merge: %s has no table templates" % arguments.model)
    print("views merge: %d hold arcs of %s replaced from %s, %d templates added"
          % (len(holds), arguments.model, arguments.hold_model, len(used)))


if __name__ == "__main__":
    main()
