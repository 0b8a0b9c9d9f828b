# Units and nets of the congested gcells

import argparse
import collections
import os
import re
import sys

import numpy as np
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import HORIZONTAL, MACRO_BLOCKED, VERTICAL, read_def, read_sizes, write_png  # noqa: E402

LAYERS = sorted(HORIZONTAL | VERTICAL)

# Colours in the order of the legend strip under the picture. Cells that reach no register
# of a unit are drawn grey, and the memories dark grey.
UNIT_COLOURS = collections.OrderedDict([
    ("u_xbar", (230, 25, 75)),
    ("u_fill", (255, 140, 0)),
    ("u_walk", (255, 225, 25)),
    ("u_link", (188, 143, 255)),
    ("u_result", (60, 180, 75)),
    ("u_bank0", (0, 130, 200)),
    ("u_bank1", (70, 240, 240)),
    ("u_bank2", (0, 70, 150)),
    ("u_bank3", (0, 190, 170)),
    ("u_axi", (240, 50, 230)),
    ("u_input", (170, 110, 40)),
    ("u_addr", (210, 245, 60)),
    ("u_alloc", (250, 190, 212)),
    ("u_miss_request", (128, 0, 0)),
    ("u_config", (170, 255, 195)),
    ("u_tag_clear", (128, 128, 0)),
    ("u_resets", (255, 215, 180)),
    ("ports", (150, 150, 255)),
    ("clock tree", (90, 90, 90)),
    ("scan enable", (60, 60, 60)),
])
OTHER_COLOUR = (140, 140, 140)
MACRO_COLOUR = (45, 45, 45)
BACKGROUND = (0, 0, 0)


def unit_of_name(name):
    """Return the unit that a register or memory name keeps after flattening, or None."""
    match = re.match(r"^(u_[a-z0-9_]+?)[./]", name.replace("\\", ""))
    if match:
        return match.group(1)
    if name.startswith("clkbuf"):
        return "clock tree"
    if name.startswith("scan_enable_buffer"):
        return "scan enable"
    return None


def is_propagated(iterm):
    """Clock, scan enable and supply pins carry no data, so attribution never crosses them."""
    net = iterm.getNet()
    if net is None or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
        return False
    return iterm.getMTerm().getName() not in ("SE", "CLK", "clk", "rclk", "wclk")


def label_cells(block):
    """Give every cell a sink unit (the registers or ports its output reaches first) and a
    source unit (the registers or ports that reach it first), by breadth-first search over
    the netlist from the named registers, ICGs and memories."""
    anchors = {}
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAP"):
            continue
        unit = unit_of_name(inst.getName())
        if unit is not None and unit not in ("clock tree", "scan enable"):
            anchors[inst.getName()] = unit
        cells.append(inst)

    by_name = {inst.getName(): inst for inst in cells}

    def search(backward):
        labels = dict(anchors)
        frontier = collections.defaultdict(collections.Counter)

        # vote for the drivers of a cell's inputs, or the loads of its outputs
        def spread(inst, unit):
            for iterm in inst.getITerms():
                if not is_propagated(iterm):
                    continue
                if iterm.getIoType() != ("INPUT" if backward else "OUTPUT"):
                    continue
                for other in iterm.getNet().getITerms():
                    if other.getIoType() == ("OUTPUT" if backward else "INPUT") and is_propagated(other):
                        frontier[other.getInst().getName()][unit] += 1

        for name, unit in anchors.items():
            spread(by_name[name], unit)

        # ports count as the unit "ports" at both ends
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
                continue
            if bterm.getIoType() != ("OUTPUT" if backward else "INPUT"):
                continue
            for iterm in net.getITerms():
                if iterm.getIoType() == ("OUTPUT" if backward else "INPUT"):
                    frontier[iterm.getInst().getName()]["ports"] += 1

        # one level at a time, so that the nearest unit wins and a tie goes to the most votes
        while frontier:
            level = {name: votes for name, votes in frontier.items() if name not in labels and name in by_name}
            frontier = collections.defaultdict(collections.Counter)
            for name in sorted(level):
                labels[name] = sorted(level[name].items(), key=lambda item: (-item[1], item[0]))[0][0]
            for name in sorted(level):
                if unit_of_name(name) not in ("clock tree", "scan enable"):
                    spread(by_name[name], labels[name])
        return labels

    sinks = search(backward=True)
    sources = search(backward=False)
    for inst in cells:
        special = unit_of_name(inst.getName())
        if special in ("clock tree", "scan enable"):
            sinks[inst.getName()] = special
            sources[inst.getName()] = special
    return cells, sinks, sources


def read_guides(path):
    """Yield each net's name and guide rectangles as x1, y1, x2, y2 and layer."""
    name, rectangles = None, []
    for line in open(path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in ("(", ")"):
            name = fields[0]
        elif len(fields) == 5:
            rectangles.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
        elif fields == [")"]:
            yield name, rectangles
            name, rectangles = None, []


def main():
    parser = argparse.ArgumentParser(description="Units and nets of the congested gcells")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--adjustment", type=float, default=0.0)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="area in um whose full gcells are analysed; the whole die without it")
    parser.add_argument("--threshold", type=float, default=1.0, help="share of capacity of a hot gcell")
    parser.add_argument("--colour-by", choices=("sink", "source"), default="sink",
                        help="draw each cell in the unit that it feeds or in the unit that feeds it")
    parser.add_argument("--pixels", type=int, default=4, help="pixels per um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--nets", help="table of the nets through the hot gcells")
    args = parser.parse_args()

    # read the layout
    print("units: reading %s" % args.def_file)
    db = odb.dbDatabase.create()
    lef_dir = os.path.join(args.platform, "lef")
    odb.read_lef(db, os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
    for flavour in ("L", "SL"):
        odb.read_lef(db, os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour))
    macro_lefs = [os.path.join(lef_dir, "%s.lef" % macro) for macro in ("fakeram7_64x256", "fakeregfile_64x64")]
    for path in macro_lefs:
        odb.read_lef(db, path)
    block = odb.read_def(db.getTech(), args.def_file).getBlock()
    units, die, grid, tracks, blocks = read_def(args.def_file)

    # label the cells
    cells, sinks, sources = label_cells(block)
    named = collections.Counter(unit_of_name(inst.getName()) in ("clock tree", "scan enable")
                                for inst in cells if unit_of_name(inst.getName()))
    print("units: %d cells, %d named after their unit, %d after the clock or scan enable tree, "
          "%d labelled through the netlist, %d unlabelled" % (
              len(cells), named[False], named[True],
              sum(1 for inst in cells if not unit_of_name(inst.getName()) and inst.getName() in sinks),
              sum(1 for inst in cells if inst.getName() not in sinks)))

    # capacity and demand of each gcell edge, as the congestion map counts them
    x_start, _, step = grid["X"]
    y_start, _, _ = grid["Y"]
    columns = -(-(die[2] - x_start) // step)
    rows = -(-(die[3] - y_start) // step)
    capacity = {}
    for layer in LAYERS:
        axis = "Y" if layer in HORIZONTAL else "X"
        across = rows if axis == "Y" else columns
        capacity[layer] = np.full((rows, columns), tracks.get((layer, axis), 0) / across * (1 - args.adjustment))
    sizes = read_sizes(macro_lefs)
    outlines = []
    for name, master, x, y, orientation in blocks:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        outlines.append(box)
        columns_in = slice((box[0] - x_start) // step, -(-(box[2] - x_start) // step))
        rows_in = slice((box[1] - y_start) // step, -(-(box[3] - y_start) // step))
        for layer in MACRO_BLOCKED:
            capacity[layer][rows_in, columns_in] = 0

    crossings = {layer: np.zeros((rows, columns)) for layer in LAYERS}
    net_edges = {}
    for name, rectangles in read_guides(args.guides):
        edges = set()
        for x1, y1, x2, y2, layer in rectangles:
            if layer not in crossings:
                continue
            first_column, last_column = (x1 - x_start) // step, (x2 - 1 - x_start) // step
            first_row, last_row = (y1 - y_start) // step, (y2 - 1 - y_start) // step
            for row in range(first_row, last_row + (1 if layer in HORIZONTAL else 0)):
                for column in range(first_column, last_column + (0 if layer in HORIZONTAL else 1)):
                    edges.add((layer, row, column))
        for edge in edges:
            crossings[edge[0]][edge[1], edge[2]] += 1
        net_edges[name] = edges

    # A gcell is hot when one of its layers is at the threshold; an edge belongs to the
    # gcells on both its sides, as in the map.
    ratio = {}
    worst = np.zeros((rows, columns))
    for layer in LAYERS:
        edges = crossings[layer]
        before = np.zeros_like(edges)
        if layer in HORIZONTAL:
            before[:, 1:] = edges[:, :-1]
        else:
            before[1:, :] = edges[:-1, :]
        demand = np.maximum(edges, before)
        free = capacity[layer] > 0
        ratio[layer] = np.zeros((rows, columns))
        ratio[layer][free] = demand[free] / capacity[layer][free]
        worst = np.maximum(worst, ratio[layer])
    inside = np.ones((rows, columns), dtype=bool)
    if args.window:
        x1, y1, x2, y2 = (round(value * units) for value in args.window)
        column_low = np.arange(columns) * step + x_start
        row_low = np.arange(rows) * step + y_start
        inside = ((row_low[:, None] >= y1) & (row_low[:, None] + step <= y2)
                  & (column_low[None, :] >= x1) & (column_low[None, :] + step <= x2))
    hot = (worst >= args.threshold) & inside
    hot_layers = {layer: (ratio[layer] >= args.threshold) & inside for layer in LAYERS}
    print("units: %d hot gcells at %.0f%% or more of capacity, by layer %s" % (
        hot.sum(), 100 * args.threshold,
        ", ".join("%s %d" % (layer, hot_layers[layer].sum()) for layer in LAYERS if hot_layers[layer].any())))
    hottest = np.unravel_index(np.argmax(np.where(inside, worst, 0)), worst.shape)
    print("units: fullest gcell at (%.1f, %.1f) um, %.0f%% of capacity" % (
        (x_start + hottest[1] * step) / units, (y_start + hottest[0] * step) / units, 100 * worst[hottest]))

    # cells standing in the window, by the unit that captures them
    standing = collections.Counter()
    standing_area = collections.Counter()
    all_area = collections.Counter()
    centres = collections.defaultdict(list)
    for inst in cells:
        box = inst.getBBox()
        unit = sinks.get(inst.getName(), "other")
        area = box.getDX() * box.getDY() / units / units
        if not inst.getMaster().isBlock():
            all_area[unit] += area
            centres[unit].append(((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units))
        column = ((box.xMin() + box.xMax()) // 2 - x_start) // step
        row = ((box.yMin() + box.yMax()) // 2 - y_start) // step
        if 0 <= row < rows and 0 <= column < columns and inside[row, column] and not inst.getMaster().isBlock():
            standing[unit] += 1
            standing_area[unit] += area
    print("units: cells of each unit, with the median and the middle 80% of their places in um")
    for unit in sorted(centres, key=lambda name: -all_area[name]):
        xs = np.array([x for x, _ in centres[unit]])
        ys = np.array([y for _, y in centres[unit]])
        print("units:   %-16s %6d cells %8.1f um2  x %5.1f (%5.1f to %5.1f)  y %5.1f (%5.1f to %5.1f)" % (
            unit, len(xs), all_area[unit], np.median(xs), np.percentile(xs, 10), np.percentile(xs, 90),
            np.median(ys), np.percentile(ys, 10), np.percentile(ys, 90)))
    total = sum(standing_area.values())
    print("units: cells standing in the window, by the unit that their outputs reach")
    for unit, area in standing_area.most_common():
        print("units:   %-16s %5d cells %7.1f um2 %5.1f%% (%.1f%% of the unit's area)" % (
            unit, standing[unit], area, 100 * area / max(total, 1e-9), 100 * area / max(all_area[unit], 1e-9)))

    # nets whose guides cross the hot edges, by driving and loading unit
    hot_edges = {(layer, row, column) for layer in LAYERS for row, column in zip(*np.nonzero(hot_layers[layer]))}
    # an edge counts for the gcell after it too
    for layer, row, column in list(hot_edges):
        if layer in HORIZONTAL and column > 0:
            hot_edges.add((layer, row, column - 1))
        elif layer in VERTICAL and row > 0:
            hot_edges.add((layer, row - 1, column))
    flows = collections.defaultdict(lambda: collections.Counter())
    flow_nets = collections.Counter()
    layer_use = collections.Counter()
    rows_out = []
    for name, edges in net_edges.items():
        used = edges & hot_edges
        if not used:
            continue
        net = block.findNet(name)
        if net is None:
            continue
        driver, driver_pin, loads = "?", "?", []
        for iterm in net.getITerms():
            inst = iterm.getInst().getName()
            if iterm.getIoType() == "OUTPUT":
                driver = sources.get(inst, "other")
                driver_pin = "%s/%s (%s)" % (inst.replace("\\", ""), iterm.getMTerm().getName(),
                                             iterm.getInst().getMaster().getName())
            elif iterm.getIoType() == "INPUT":
                loads.append(sinks.get(inst, "other"))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                driver, driver_pin = "ports", bterm.getName()
            else:
                loads.append("ports")
        to = "+".join(sorted(set(loads))) or "none"
        key = (driver, to)
        flow_nets[key] += 1
        for layer, _, _ in used:
            flows[key][layer] += 1
            layer_use[layer] += 1
        box = net.getTermBBox()
        rows_out.append((name, driver_pin, driver, to, len(used), ",".join(sorted({layer for layer, _, _ in used})),
                         net.getITermCount() - 1, box.dx() / units, box.dy() / units))

    print("units: %d nets cross the hot gcells, with %d hot edge crossings (%s)" % (
        len(rows_out), sum(layer_use.values()),
        ", ".join("%s %d" % (layer, layer_use[layer]) for layer in LAYERS if layer_use[layer])))
    print("units: crossings by source unit -> loading units")
    for key, _ in sorted(flows.items(), key=lambda item: -sum(item[1].values()))[:25]:
        crossings_count = sum(flows[key].values())
        print("units:   %-14s -> %-34s %5d nets %6d crossings %5.1f%%  %s" % (
            key[0], key[1], flow_nets[key], crossings_count, 100 * crossings_count / max(sum(layer_use.values()), 1),
            " ".join("%s:%d" % (layer, flows[key][layer]) for layer in LAYERS if flows[key][layer])))
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("net\tdriver\tsource\tloads\thot_crossings\tlayers\tfanout\tbox_dx_um\tbox_dy_um\n")
            for row in sorted(rows_out, key=lambda item: (-item[4], item[0])):
                handle.write("%s\t%s\t%s\t%s\t%d\t%s\t%d\t%.1f\t%.1f\n" % row)
        print("units: net table written to %s" % args.nets)

    # draw each pixel in the unit that covers most of it
    scale = args.pixels / units
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    names = list(UNIT_COLOURS) + ["other"]
    cover = np.zeros((len(names), height, width), dtype=np.float32)
    colour_labels = sinks if args.colour_by == "sink" else sources
    for inst in cells:
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        unit = colour_labels.get(inst.getName(), "other")
        index = names.index(unit) if unit in names else len(names) - 1
        x1, x2 = box.xMin() * scale, box.xMax() * scale
        y1, y2 = box.yMin() * scale, box.yMax() * scale
        cover[index, int(y1):max(int(y2), int(y1) + 1), int(x1):max(int(x2), int(x1) + 1)] += 1
    palette = np.array([UNIT_COLOURS[name] for name in UNIT_COLOURS] + [OTHER_COLOUR], dtype=np.uint8)
    pixels = np.where(cover.sum(axis=0)[..., None] > 0, palette[cover.argmax(axis=0)],
                      np.array(BACKGROUND, dtype=np.uint8))
    for x1, y1, x2, y2 in outlines:
        pixels[int(y1 * scale):int(y2 * scale), int(x1 * scale):int(x2 * scale)] = MACRO_COLOUR

    # outline the hot gcells in white
    gcell = step * scale
    for row, column in zip(*np.nonzero(hot)):
        left, bottom = int((x_start + column * step) * scale), int((y_start + row * step) * scale)
        right, top = min(int(left + gcell), width - 1), min(int(bottom + gcell), height - 1)
        pixels[bottom:top + 1, [left, right]] = (255, 255, 255)
        pixels[[bottom, top], left:right + 1] = (255, 255, 255)
    if args.window:
        x1, y1, x2, y2 = (int(value * args.pixels) for value in args.window)
        x2, y2 = min(x2, width - 1), min(y2, height - 1)
        pixels[y1:y2 + 1, [x1, x1 + 1, x2 - 1, x2]] = (255, 0, 255)
        pixels[[y1, y1 + 1, y2 - 1, y2], x1:x2 + 1] = (255, 0, 255)
    pixels = np.flipud(pixels)

    # legend strip: one swatch per unit, in the order of UNIT_COLOURS
    swatch = max(width // len(palette), 1)
    legend = np.zeros((swatch // 2, width, 3), dtype=np.uint8)
    for index, rgb in enumerate(palette):
        legend[2:-2, index * swatch + 2:(index + 1) * swatch - 2] = rgb
    write_png(args.png, np.concatenate([pixels, legend]))
    print("units: picture of %d x %d pixels written to %s" % (width, height, args.png))


if __name__ == "__main__":
    main()
