#!/usr/bin/env python3
"""Logic cell count of a gate netlist"""

import argparse
import gzip
import json
import re
import sys
from collections import Counter, defaultdict


# Liberty

LIBERTY_TOKEN = re.compile(
    r'"(?:\\.|[^"\\])*"|/\*.*?\*/|//[^\n]*|\\\n|[{}();:,]|[^\s{}();:,"]+',
    re.S)
KEPT = re.compile(r"\s*(?:area|direction|function|clock_gating_integrated_cell)\s*:")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells):
    """Add the cells of one Liberty file to cells: name -> description."""
    with open_text(path) as handle:
        text = handle.read()
    text = "\n".join(line for line in text.splitlines() if "{" in line or "}" in line or KEPT.match(line))
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith(("/*", "//", "\\\n"))]
    library = None
    stack = []
    cell = None
    pin = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            group = stack.pop()
            if group[0] == "cell":
                cell = None
            elif group[0] in ("pin", "bus") and cell is not None:
                pin = None
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == "(":
            # a group or a complex attribute
            end = tokens.index(")", position)
            arguments = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                stack.append((token, arguments))
                if token == "library":
                    library = arguments[0] if arguments else path
                elif token == "cell" and len(stack) == 2:
                    cell = {"name": arguments[0], "library": library, "file": path,
                            "area": 0.0, "inputs": [], "outputs": {},
                            "register": False, "latch": False, "clock_gate": False}
                    cells.setdefault(arguments[0], cell)
                elif token in ("pin", "bus") and cell is not None and stack[-2][0] == "cell":
                    pin = {"name": arguments[0], "kind": token}
                elif token == "ff" and cell is not None:
                    cell["register"] = True
                elif token == "latch" and cell is not None:
                    cell["latch"] = True
                position = end + 2
            else:
                position = end + 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            continue
        if following == ":":
            value = tokens[position + 2].strip('"') if position + 2 < len(tokens) else ""
            if cell is not None:
                if token == "area" and stack[-1][0] == "cell":
                    cell["area"] = float(value)
                elif token == "clock_gating_integrated_cell":
                    cell["clock_gate"] = True
                elif pin is not None and stack[-1][0] in ("pin", "bus"):
                    if token == "direction":
                        pin["direction"] = value
                        if value == "input":
                            cell["inputs"].append(pin["name"])
                        elif value == "output":
                            cell["outputs"][pin["name"]] = None
                    elif token == "function":
                        pin["function"] = value
                        cell["outputs"][pin["name"]] = value
            position += 3
            continue
        position += 1
    return cells


def classify(cell):
    """The kind of a library cell."""
    functions = [function for function in cell["outputs"].values()]
    inputs = cell["inputs"]
    if cell["register"]:
        return "register"
    if cell["latch"]:
        return "latch"
    if cell["clock_gate"]:
        return "clock_gate"
    if not inputs and functions and all(function in ("0", "1") for function in functions):
        return "tie"
    if len(inputs) == 1 and len(functions) == 1 and functions[0] is not None:
        function = functions[0].replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    if not functions or all(function is None for function in functions):
        return "macro"
    return "logic"


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|/\*.*?\*/|//[^\n]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|\S", re.S)


def read_netlist(path, top):
    """Instances, port directions and assigns of the top module."""
    with open_text(path) as handle:
        text = handle.read()
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("/*", "//"))]
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1]
        end = tokens.index("endmodule", position)
        modules[name] = tokens[position + 2:end]
        position = end + 1
    if top is None:
        top = list(modules)[-1]
    if top not in modules:
        sys.exit(f"count_cells: module {top} is not in {path}")
    if len(modules) > 1:
        print(f"count_cells: note: {len(modules)} modules in {path}, counting {top} alone", file=sys.stderr)
    body = modules[top]

    # split the body into statements
    statements = []
    current = []
    depth = 0
    for token in body:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == ";" and depth == 0:
            statements.append(current)
            current = []
        else:
            current.append(token)

    widths = {}
    directions = {}
    instances = []
    assigns = []
    for statement in statements:
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            range_bits = None
            rest = statement[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = int(rest[1]), int(rest[3])
                range_bits = (high, low)
                rest = rest[close + 1:]
            for name in rest:
                if name == ",":
                    continue
                widths[name] = range_bits
                if keyword in ("input", "output", "inout"):
                    directions[name] = keyword
        elif keyword == "assign":
            equals = statement.index("=")
            assigns.append((statement[1:equals], statement[equals + 1:]))
        elif keyword in ("(", ")", "module", "endmodule"):
            continue
        elif len(statement) >= 3 and statement[2] == "(":
            connections = {}
            position = 3
            while position < len(statement) - 1:
                if statement[position] == ".":
                    pin = statement[position + 1]
                    depth = 0
                    start = position + 2
                    end = start
                    while True:
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    connections[pin] = statement[start + 1:end]
                    position = end + 1
                else:
                    position += 1
            instances.append({"cell": statement[0], "name": statement[1], "connections": connections})
    return top, widths, directions, instances, assigns


def expand(tokens, widths):
    """The bits of a connection, most significant first; constants become None."""
    bits = []
    position = 0
    if tokens and tokens[0] == "{":
        tokens = tokens[1:-1]
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if re.match(r"\d+'", token):
            size = int(token.split("'")[0])
            bits.extend([None] * size)
            position += 1
            continue
        name = token
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            close = tokens.index("]", position)
            inner = tokens[position + 2:close]
            if ":" in inner:
                high, low = int(inner[0]), int(inner[2])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(f"{name}[{inner[0]}]")
            position = close + 1
            continue
        width = widths.get(name)
        if width is None:
            bits.append(name)
        else:
            high, low = width
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        position += 1
    return bits


# threshold flavours, by the last part of the kit's cell names
FLAVOUR_SUFFIXES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
REPORTED_FLAVOURS = ("LVT", "SLVT")


def threshold_flavour(name):
    suffix = name.rsplit("_", 1)[-1] if "_" in name else ""
    return FLAVOUR_SUFFIXES.get(suffix)


# counting

# Logic cells are the standard cells less buffers, tie cells and inverters that only restore a signal's
# polarity. A tree of buffers and inverters behind one driver keeps one inverter as logic when some reader
# sees the signal inverted. Memory macros are counted apart, and Liberty tells the kind of each cell.
def count(netlist, liberty_files, top):
    cells = {}
    for path in liberty_files:
        read_liberty(path, cells)
    kinds = {name: classify(cell) for name, cell in cells.items()}

    top, widths, directions, instances, assigns = read_netlist(netlist, top)
    unknown = sorted({instance["cell"] for instance in instances if instance["cell"] not in cells})
    if unknown:
        sys.exit(f"count_cells: no Liberty view of {', '.join(unknown[:10])}")
    spares = count_spares(instances, cells, kinds)
    instances = [instance for instance in instances if not instance["name"].startswith(SPARE_PREFIX)]

    # join nets that assigns connect
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in assigns:
        for target, source in zip(expand(left, widths), expand(right, widths)):
            if target is not None and source is not None:
                parent[find(target)] = find(source)

    # drivers and readers of every bit
    driver = {}
    readers = defaultdict(list)
    for index, instance in enumerate(instances):
        cell = cells[instance["cell"]]
        for pin, connection in instance["connections"].items():
            for bit in expand(connection, widths):
                if bit is None:
                    continue
                bit = find(bit)
                if pin in cell["outputs"]:
                    driver[bit] = index
                elif pin in cell["inputs"]:
                    readers[bit].append(index)
    output_bits = set()
    for name, direction in directions.items():
        if direction == "output":
            for bit in expand([name], widths):
                output_bits.add(find(bit))

    # trees of buffers and inverters
    repeaters = {index for index, instance in enumerate(instances)
                 if kinds[instance["cell"]] in ("buffer", "inverter")}

    def single_net(index, direction):
        cell = cells[instances[index]["cell"]]
        pins = cell["outputs"] if direction == "output" else cell["inputs"]
        for pin in pins:
            connection = instances[index]["connections"].get(pin)
            if connection:
                bits = [bit for bit in expand(connection, widths) if bit is not None]
                if bits:
                    return find(bits[0])
        return None

    logic_inverters = 0
    seen = set()
    for start in repeaters:
        input_net = single_net(start, "input")
        source = driver.get(input_net) if input_net is not None else None
        if source in repeaters:
            continue
        # start is the first repeater behind a root net; walk the whole tree from that net
        if input_net in seen:
            continue
        seen.add(input_net)
        odd_readers = False
        stack = [(input_net, 0)]
        visited = set()
        while stack:
            net, parity = stack.pop()
            if (net, parity) in visited:
                continue
            visited.add((net, parity))
            if parity and net in output_bits:
                odd_readers = True
            for reader in readers.get(net, []):
                if reader in repeaters:
                    flip = kinds[instances[reader]["cell"]] == "inverter"
                    output_net = single_net(reader, "output")
                    if output_net is not None:
                        stack.append((output_net, parity ^ flip))
                elif parity:
                    odd_readers = True
        if odd_readers:
            logic_inverters += 1

    totals = Counter()
    areas = Counter()
    flavour_cells = Counter({flavour: 0 for flavour in REPORTED_FLAVOURS})
    flavour_areas = Counter({flavour: 0.0 for flavour in REPORTED_FLAVOURS})
    unflavoured = set()
    for instance in instances:
        cell = cells[instance["cell"]]
        kind = kinds[instance["cell"]]
        totals[kind] += 1
        areas[kind] += cell["area"]
        if kind == "macro":
            continue
        flavour = threshold_flavour(instance["cell"])
        if flavour is None:
            unflavoured.add(instance["cell"])
            continue
        flavour_cells[flavour] += 1
        flavour_areas[flavour] += cell["area"]

    # A cell of unknown flavour would leave the shares wrong, so it stops the count.
    if unflavoured:
        sys.exit(f"count_cells: no threshold flavour in the name of {', '.join(sorted(unflavoured)[:10])}")

    standard = sum(value for kind, value in totals.items() if kind != "macro")
    inverters_as_buffers = totals["inverter"] - logic_inverters
    logic = standard - totals["buffer"] - totals["tie"] - inverters_as_buffers
    return {
        "netlist": netlist,
        "top": top,
        "cells": standard,
        "logic_cells": logic,
        "buffers": totals["buffer"],
        "inverters": totals["inverter"],
        "inverters_as_buffers": inverters_as_buffers,
        "ties": totals["tie"],
        "registers": totals["register"],
        "latches": totals["latch"],
        "clock_gates": totals["clock_gate"],
        "macros": totals["macro"],
        "cell_area_um2": round(sum(value for kind, value in areas.items() if kind != "macro"), 3),
        "register_area_um2": round(areas["register"], 3),
        "macro_area_um2": round(areas["macro"], 3),
        **{f"{flavour.lower()}_cells": flavour_cells[flavour] for flavour in sorted(flavour_cells)},
        **{f"{flavour.lower()}_area_um2": round(flavour_areas[flavour], 3) for flavour in sorted(flavour_areas)},
        "slvt_share_pct": share(flavour_cells["SLVT"], standard),
        "slvt_area_share_pct": share(flavour_areas["SLVT"], sum(flavour_areas.values())),
        **spares,
    }


# spare cells

# The layout adds spare gates and flops, with the tie cells that hold their inputs, under
# names that begin with spare_. They are counted apart, so that the logic cells and the cell
# area stay those of the design.
SPARE_PREFIX = "spare_"


def count_spares(instances, cells, kinds):
    totals = Counter()
    area = 0.0
    for instance in instances:
        if not instance["name"].startswith(SPARE_PREFIX):
            continue
        totals[kinds[instance["cell"]]] += 1
        area += cells[instance["cell"]]["area"]
    return {
        "spare_cells": sum(totals.values()),
        "spare_gates": sum(totals.values()) - totals["tie"] - totals["register"],
        "spare_registers": totals["register"],
        "spare_ties": totals["tie"],
        "spare_area_um2": round(area, 3),
    }


def share(part, whole):
    return round(100.0 * part / whole, 2) if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Count the logic cells of a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="a Liberty file, repeated")
    parser.add_argument("--top", help="the top module (default: the last module)")
    parser.add_argument("--json", help="also write the figures here")
    parser.add_argument("--slvt-limit", type=float, help="fail above this share of SLVT cells, in percent")
    arguments = parser.parse_args()

    print(f"count_cells: reading {len(arguments.lib)} Liberty files and {arguments.netlist}", file=sys.stderr, flush=True)
    figures = count(arguments.netlist, arguments.lib, arguments.top)
    width = max(len(key) for key in figures)
    for key, value in figures.items():
        print(f"{key:<{width}}  {value}")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(figures, handle, indent=2)
            handle.write("\n")

    # check the SLVT share of the cells
    if arguments.slvt_limit is not None:
        within = figures["slvt_cells"] * 100.0 <= arguments.slvt_limit * figures["cells"]
        verdict = "PASS" if within else "FAIL"
        print(f"VT SHARE {verdict}: {figures['slvt_cells']} of {figures['cells']} cells SLVT "
              f"({figures['slvt_share_pct']}%, {figures['slvt_area_share_pct']}% of the cell area), "
              f"at most {arguments.slvt_limit:g}%")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
