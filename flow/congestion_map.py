#!/usr/bin/env python3
"""Congestion map of the global routes."""

import argparse
import re
import struct
import zlib

import numpy as np

HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}
MACRO_BLOCKED = {"M2", "M3", "M4"}


def read_def(path):
    """Return the units, die, gcell grid, tracks per layer and placed blocks of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    grid = {axis: (int(start), int(count), int(step))
            for axis, start, count, step in re.findall(r"GCELLGRID (X|Y) (\d+) DO (\d+) STEP (\d+)", text)}
    tracks = {}
    for axis, count, layer in re.findall(r"TRACKS (X|Y) \d+ DO (\d+) STEP \d+ LAYER (\w+)", text):
        tracks.setdefault((layer, axis), 0)
        tracks[(layer, axis)] += int(count)
    blocks = re.findall(r"- (\S+) (fake\w+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+) ;", text)
    return units, die, grid, tracks, blocks


def read_sizes(paths):
    """Return the size in microns of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                              re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_guides(path):
    """Yield each net's guide rectangles as lists of x1, y1, x2, y2 and layer."""
    rectangles = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 5:
            rectangles.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
        elif fields == [")"]:
            yield rectangles
            rectangles = []


def write_png(path, pixels):
    """Write an RGB array of bytes as a PNG file."""
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(ratio):
    """Map a share of capacity to a colour: blue when idle, green, yellow, red at 1, white over it."""
    stops = [(0.0, (10, 10, 60)), (0.4, (20, 120, 60)), (0.7, (230, 210, 40)), (1.0, (220, 30, 30))]
    rgb = np.zeros(ratio.shape + (3,), dtype=np.float64)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        inside = (ratio >= low) & (ratio < high)
        share = ((ratio - low) / (high - low))[..., None]
        rgb[inside] = (np.array(low_rgb) + share * (np.array(high_rgb) - np.array(low_rgb)))[inside]
    rgb[ratio >= 1.0] = (255, 255, 255)
    return rgb.astype(np.uint8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--adjustment", type=float, default=0.0)
    parser.add_argument("--pixels", type=int, default=3, help="pixels per gcell")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    units, die, grid, tracks, blocks = read_def(args.def_file)
    x_start, _, step = grid["X"]
    y_start, _, _ = grid["Y"]
    columns = -(-(die[2] - x_start) // step)
    rows = -(-(die[3] - y_start) // step)
    layers = sorted(HORIZONTAL | VERTICAL)

    # capacity of each gcell, without the adjustment's share and under the memories' obstructions
    capacity = {}
    for layer in layers:
        axis = "Y" if layer in HORIZONTAL else "X"
        across = rows if axis == "Y" else columns
        capacity[layer] = np.full((rows, columns), tracks.get((layer, axis), 0) / across * (1 - args.adjustment))
    sizes = read_sizes(args.lef)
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

    # Count the guides that cross each gcell edge along their layer's direction, as the global
    # router does, and give each gcell the fuller of its two edges.
    crossings = {layer: np.zeros((rows, columns)) for layer in layers}
    for rectangles in read_guides(args.guides):
        edges = set()
        for x1, y1, x2, y2, layer in rectangles:
            if layer not in crossings:
                continue
            first_column, last_column = (x1 - x_start) // step, (x2 - 1 - x_start) // step
            first_row, last_row = (y1 - y_start) // step, (y2 - 1 - y_start) // step
            for row in range(first_row, last_row + (1 if layer in HORIZONTAL else 0)):
                for column in range(first_column, last_column + (0 if layer in HORIZONTAL else 1)):
                    edges.add((layer, row, column))
        for layer, row, column in edges:
            crossings[layer][row, column] += 1
    demand = {}
    for layer in layers:
        edges = crossings[layer]
        before = np.zeros_like(edges)
        if layer in HORIZONTAL:
            before[:, 1:] = edges[:, :-1]
        else:
            before[1:, :] = edges[:-1, :]
        demand[layer] = np.maximum(edges, before)

    # report the share of capacity per layer and draw the fullest layer of each gcell
    # Guides into the memories' pins end in gcells under their outlines, which count apart.
    worst = np.zeros((rows, columns))
    for layer in layers:
        free = capacity[layer] > 0
        ratio = np.zeros((rows, columns))
        ratio[free] = demand[layer][free] / capacity[layer][free]
        worst = np.maximum(worst, ratio)
        print("congestion: %s mean %.1f%%, %d gcells over 90%%, %d over 100%%, %d under memories with guides" % (
            layer, 100 * demand[layer][free].sum() / max(capacity[layer][free].sum(), 1),
            (ratio > 0.9).sum(), (ratio > 1.0).sum(), ((~free) & (demand[layer] > 0)).sum()))
    hottest = np.unravel_index(np.argmax(worst), worst.shape)
    print("congestion: fullest gcell at (%.1f, %.1f) um, %.0f%% of its capacity" % (
        (x_start + hottest[1] * step) / units, (y_start + hottest[0] * step) / units, 100 * worst[hottest]))

    pixels = colour(np.flipud(worst)).repeat(args.pixels, axis=0).repeat(args.pixels, axis=1)
    scale = args.pixels / step
    height = pixels.shape[0]
    for x1, y1, x2, y2 in outlines:
        left, right = int((x1 - x_start) * scale), min(int((x2 - x_start) * scale), pixels.shape[1] - 1)
        top, bottom = height - 1 - min(int((y2 - y_start) * scale), height - 1), height - 1 - int((y1 - y_start) * scale)
        pixels[top:bottom + 1, [left, right]] = (160, 160, 160)
        pixels[[top, bottom], left:right + 1] = (160, 160, 160)
    write_png(args.png, pixels)
    print("congestion: map of %d x %d gcells written to %s" % (columns, rows, args.png))


if __name__ == "__main__":
    main()
