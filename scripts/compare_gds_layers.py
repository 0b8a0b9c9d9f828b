#!/usr/bin/env python3
"""Changed shapes per layer between two GDS of one block"""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db


def layer_names(path):
    """Read the layer names of a KLayout layer properties file, by (layer, datatype)."""
    names = {}
    for properties in tree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        words = re.match(r"\s*\d+\s*/\s*\d+\s+(.*)", name)
        if match and words:
            names[(int(match.group(1)), int(match.group(2)))] = words.group(1).strip()
    return names


def shape_counts(layout, top, layers):
    """Count the shapes of the top cell on each layer, by their printed form."""
    counts = {}
    for key, index in layers.items():
        counts[key] = collections.Counter(shape.to_s() for shape in top.shapes(index).each())
    return counts


def instance_counts(top):
    """Count the instances of the top cell by cell name and placement."""
    return collections.Counter((inst.cell.name, str(inst.dcplx_trans), inst.na, inst.nb) for inst in top.each_inst())


def cell_layer_shapes(layout, name, cache):
    """Give the flat shape count of a cell on each (layer, datatype)."""
    if name not in cache:
        cell = layout.cell(name)
        found = collections.Counter()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            count = sum(1 for _ in cell.begin_shapes_rec(index).each()) if cell else 0
            if count:
                found[(info.layer, info.datatype)] = count
        cache[name] = found
    return cache[name]


def cell_contents(layout, top):
    """Give each cell below the top with its shapes and instances in printed form."""
    contents = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        shapes = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes.extend("%d/%d %s" % (info.layer, info.datatype, shape.to_s()) for shape in cell.shapes(index).each())
        shapes.extend("inst %s %s" % (inst.cell.name, inst.dcplx_trans) for inst in cell.each_inst())
        contents[cell.name] = sorted(shapes)
    return contents


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the start")
    parser.add_argument("--after", required=True, help="GDS after the change")
    parser.add_argument("--lyp", required=True, help="KLayout layer properties, for the layer names")
    parser.add_argument("--metal", action="append", default=[],
                        help="a layer that the change may touch, by name (M2, V1); every other layer is held")
    parser.add_argument("--report", help="table of the changed shapes per layer")
    args = parser.parse_args()

    names = layer_names(args.lyp)
    metals = set(args.metal)

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        print("compare: %s read, top cell %s, %d cells" % (path, layout.top_cell().name, layout.cells()))
        layouts.append(layout)
    before, after = layouts
    if before.dbu != after.dbu or before.top_cell().name != after.top_cell().name:
        sys.exit("compare: FAIL, the two GDS differ in database unit or top cell")

    # every layer of either layout, by (layer, datatype)
    keys = sorted({(info.layer, info.datatype) for layout in layouts
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    layers = []
    for layout in layouts:
        layers.append({key: layout.layer(db.LayerInfo(*key)) for key in keys})

    changed = {key: [0, 0] for key in keys}

    # shapes drawn in the top cell itself, such as wires
    top_shapes = [shape_counts(layout, layout.top_cell(), layer_map) for layout, layer_map in zip(layouts, layers)]
    for key in keys:
        changed[key][0] += sum((top_shapes[0][key] - top_shapes[1][key]).values())
        changed[key][1] += sum((top_shapes[1][key] - top_shapes[0][key]).values())
    print("compare: shapes of the top cell compared on %d layers" % len(keys))

    # Instances placed in the top cell, such as cells and vias: one that is only in one layout
    # counts every shape of its cell, on each layer of the cell.
    instances = [instance_counts(layout.top_cell()) for layout in layouts]
    caches = [{}, {}]
    for side, (mine, other) in enumerate(((instances[0], instances[1]), (instances[1], instances[0]))):
        extra = mine - other
        for (name, _, _, _), count in extra.items():
            for key, shapes in cell_layer_shapes(layouts[side], name, caches[side]).items():
                changed.setdefault(key, [0, 0])[side] += shapes * count
    moved = sum((instances[0] - instances[1]).values()) + sum((instances[1] - instances[0]).values())
    print("compare: %d and %d instances in the top cells, %d only in one of them"
          % (sum(instances[0].values()), sum(instances[1].values()), moved))

    # cells of the same name whose contents differ, counted at each instance of them
    contents = [cell_contents(layout, layout.top_cell()) for layout in layouts]
    for name in sorted(set(contents[0]) & set(contents[1])):
        if contents[0][name] == contents[1][name]:
            continue
        print("compare: cell %s differs between the two GDS" % name)
        uses = sum(count for (cell, _, _, _), count in instances[1].items() if cell == name)
        for side in (0, 1):
            for key, shapes in cell_layer_shapes(layouts[side], name, caches[side]).items():
                changed.setdefault(key, [0, 0])[side] += shapes * max(uses, 1)

    # table by layer, held layers first
    rows = []
    held_changed = []
    for key in sorted(changed, key=lambda key: (names.get(key, "").split(" ")[0] in metals, key)):
        name = names.get(key, "unnamed")
        kind = "eco" if name.split(" ")[0] in metals else "held"
        removed, added = changed[key]
        rows.append("%-7s %-20s %-6s %9d %9d" % ("%d/%d" % key, name, kind, removed, added))
        if kind == "held" and (removed or added):
            held_changed.append("%s (%d/%d)" % (name, *key))
    header = "%-7s %-20s %-6s %9s %9s" % ("layer", "name", "kind", "before", "after")
    print(header)
    for row in rows:
        print(row)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(header + "\n" + "\n".join(rows) + "\n")

    if held_changed:
        print("compare FAIL: %d held layers changed: %s" % (len(held_changed), ", ".join(held_changed)))
        sys.exit(1)
    print("compare PASS: no shape changed on the %d held layers; the change is on %s"
          % (sum(1 for row in rows if " held " in row),
             ", ".join(sorted({names.get(key, "?").split(" ")[0] for key in changed if any(changed[key])})) or "no layer"))


if __name__ == "__main__":
    main()
