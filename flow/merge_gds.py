#!/usr/bin/env python3
"""GDS of the routed block."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the given LEFs, which hold the vias. The technology's own LEF paths
    # count from the DEF's folder, so they are replaced.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print("merge: %s read, top cell %s, %d instances" % (args.def_file, top.name, len(list(top.each_inst()))))

    # gather the cell layouts
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    print("merge: %d cell layouts read from %d files" % (library.cells(), len(args.gds)))

    # Replace each placed cell of the LEFs by its layout, leaving the vias as read. Cells without
    # a layout stop the merge, unless --allow-empty names them, as for the memories, whose kit
    # ships no layout.
    macros = set()
    for path in args.lef:
        macros.update(re.findall(r"^MACRO (\S+)\s*$", open(path).read(), re.M))
    allow_empty = re.compile(args.allow_empty)
    missing = []
    empty = []
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if cell.name not in macros:
            continue
        source = library.cell(cell.name)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
        elif allow_empty.match(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("merge: no layout for %s" % ", ".join(sorted(missing)))
    if empty:
        print("merge: left empty: %s" % ", ".join(sorted(empty)))

    layout.write(args.out)
    print("merge: %s written" % args.out)


if __name__ == "__main__":
    main()
