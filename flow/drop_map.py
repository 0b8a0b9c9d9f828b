#!/usr/bin/env python3
"""Map of the static IR drop from the sign-off's voltage tables."""

import argparse
import csv
import re
import struct
import zlib

import numpy as np


def read_def(path):
    """Return the units, the die and the placed blocks of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    blocks = re.findall(r"- (\S+) (fake\w+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+) ;", text)
    return units, die, blocks


def read_sizes(paths):
    """Return the size in microns of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                              re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_drops(path, supply, macros):
    """Return the x, y and drop in mV of every terminal in a voltage table, the drop of each macro
    and the worst row."""
    xs, ys, drops = [], [], []
    macro_drops = {}
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            drop = 1000.0 * abs(supply - float(row["Voltage"]))
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(drop)
            if row["Instance"] in macros:
                macro_drops[row["Instance"]] = max(drop, macro_drops.get(row["Instance"], 0.0))
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    return np.array(xs), np.array(ys), np.array(drops), macro_drops, worst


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
    """Map a share of the limit to a colour: blue at no drop, green, yellow, red at the limit."""
    stops = [(0.0, (10, 10, 60)), (0.4, (20, 120, 60)), (0.7, (230, 210, 40)), (1.0, (220, 30, 30))]
    ratio = np.clip(ratio, 0.0, 1.0)
    rgb = np.zeros(ratio.shape + (3,), dtype=np.float64)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        inside = (ratio >= low) & (ratio <= high)
        share = ((ratio - low) / (high - low))[..., None]
        rgb[inside] = (np.array(low_rgb) + share * (np.array(high_rgb) - np.array(low_rgb)))[inside]
    return rgb.astype(np.uint8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--vdd", required=True, help="voltage table of the supply")
    parser.add_argument("--vss", required=True, help="voltage table of the ground")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--limit", type=float, default=2.0, help="limit in percent of the supply")
    parser.add_argument("--bin", type=float, default=1.0, help="square of the map in um")
    parser.add_argument("--pixels", type=int, default=3, help="pixels per square")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    units, die, blocks = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    outlines = {}
    for name, master, x, y, orientation in blocks:
        block_width, block_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            block_width, block_height = block_height, block_width
        outlines[name.replace("\\", "")] = (int(x) / units, int(y) / units,
                                             int(x) / units + block_width, int(y) / units + block_height)
    columns = int(np.ceil(die[2] / units / args.bin))
    rows = int(np.ceil(die[3] / units / args.bin))
    limit_mv = 10.0 * args.limit * args.supply

    # draw each rail as the worst drop in each square, VDD left and VSS right
    panels = []
    for name, path, supply in (("VDD", args.vdd, args.supply), ("VSS", args.vss, 0.0)):
        print("drop map: reading %s" % path)
        xs, ys, drops, macro_drops, worst = read_drops(path, supply, outlines)
        grid = np.zeros((rows, columns))
        column = np.clip((xs / args.bin).astype(int), 0, columns - 1)
        row = np.clip((ys / args.bin).astype(int), 0, rows - 1)
        np.maximum.at(grid, (row, column), drops)

        # A macro has one terminal in the table, so its whole outline takes that drop.
        for macro, drop in macro_drops.items():
            x1, y1, x2, y2 = outlines[macro]
            grid[int(y1 / args.bin):int(np.ceil(y2 / args.bin)), int(x1 / args.bin):int(np.ceil(x2 / args.bin))] = drop
        for macro, drop in sorted(macro_drops.items(), key=lambda item: -item[1])[:6]:
            print("drop map: %s %s %.2f mV" % (name, macro, drop))
        print("drop map: %s worst %.2f mV (%.3f%% of %.2f V) at %s (%.2f, %.2f), median %.2f mV" % (
            name, worst[0], worst[0] / (10.0 * args.supply), args.supply, worst[1], worst[2], worst[3],
            np.median(drops)))

        # mark the macros' outlines and the worst terminal
        pixels = colour(np.flipud(grid / limit_mv)).repeat(args.pixels, axis=0).repeat(args.pixels, axis=1)
        scale = args.pixels / args.bin
        height, width, _ = pixels.shape
        for x1, y1, x2, y2 in outlines.values():
            left, right = int(x1 * scale), min(int(x2 * scale), width - 1)
            top, bottom = height - 1 - min(int(y2 * scale), height - 1), height - 1 - int(y1 * scale)
            pixels[top:bottom + 1, [left, right]] = (200, 200, 200)
            pixels[[top, bottom], left:right + 1] = (200, 200, 200)
        worst_x = int(worst[2] * args.pixels / args.bin)
        worst_y = height - 1 - int(worst[3] * args.pixels / args.bin)
        pixels[max(worst_y - 6, 0):worst_y + 7, max(worst_x - 1, 0):worst_x + 2] = (0, 0, 0)
        pixels[max(worst_y - 1, 0):worst_y + 2, max(worst_x - 6, 0):worst_x + 7] = (0, 0, 0)
        panels.append(pixels)

    # put the two rails side by side over a colour bar from no drop to the limit
    gap = np.full((panels[0].shape[0], 12, 3), 255, dtype=np.uint8)
    picture = np.concatenate([panels[0], gap, panels[1]], axis=1)
    scale_bar = colour(np.linspace(0.0, 1.0, picture.shape[1]))[None, :, :].repeat(16, axis=0)
    white = np.full((8, picture.shape[1], 3), 255, dtype=np.uint8)
    write_png(args.png, np.concatenate([picture, white, scale_bar], axis=0))
    print("drop map: %d x %d squares of %.1f um per rail, colour bar 0 to %.1f mV, written to %s" % (
        columns, rows, args.bin, limit_mv, args.png))


if __name__ == "__main__":
    main()
