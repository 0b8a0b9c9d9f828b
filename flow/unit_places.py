# Places of the units and fill of the regions

import argparse
import collections
import os
import sys

import numpy as np
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_map import label_cells, unit_of_name  # noqa: E402

BANKS = ("bank0", "bank1", "bank2", "bank3")


def is_filler(master):
    name = master.getName()
    return name.startswith("FILLER") or name.startswith("DECAP") or master.getType() == "CORE_SPACER"


def is_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAP")


def overlap(box, rectangle):
    """Area in um2 that a box and a rectangle, both in um, share."""
    width = min(box[2], rectangle[2]) - max(box[0], rectangle[0])
    height = min(box[3], rectangle[3]) - max(box[1], rectangle[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(description="Places of the units and fill of the regions")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    # read the layout
    print("places: reading %s" % args.def_file)
    db = odb.dbDatabase.create()
    lef_dir = os.path.join(args.platform, "lef")
    odb.read_lef(db, os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
    for flavour in ("L", "SL"):
        odb.read_lef(db, os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour))
    for macro in ("fakeram7_64x256", "fakeregfile_64x64"):
        odb.read_lef(db, os.path.join(lef_dir, "%s.lef" % macro))
    block = odb.read_def(db.getTech(), args.def_file).getBlock()
    units = block.getDbUnitsPerMicron()

    def box_um(inst):
        box = inst.getBBox()
        return (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)

    # find the macros and derive the regions from them
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros[inst.getName().replace("\\", "")] = box_um(inst)
    core = block.getCoreArea()
    core = (core.xMin() / units, core.yMin() / units, core.xMax() / units, core.yMax() / units)
    data = {bank: sorted((macros["u_%s.u_data%d.u_macro" % (bank, way)] for way in (0, 1)), key=lambda box: box[0])
            for bank in BANKS}
    channels = {bank: (data[bank][0][2], data[bank][0][1], data[bank][1][0], data[bank][0][3]) for bank in BANKS}
    band_low = max(data["bank2"][0][3], data["bank3"][0][3])
    band_high = min(data["bank0"][0][1], data["bank1"][0][1])
    west_edge = max(data["bank0"][1][2], data["bank2"][1][2])
    east_edge = min(data["bank1"][0][0], data["bank3"][0][0])
    regions = collections.OrderedDict()
    for bank in BANKS:
        regions["channel of %s" % bank] = channels[bank]
    regions["band, west of the gaps"] = (core[0], band_low, west_edge, band_high)
    regions["band, between the gaps"] = (west_edge, band_low, east_edge, band_high)
    regions["band, east of the gaps"] = (east_edge, band_low, core[2], band_high)
    regions["north gap"] = (west_edge, band_high, east_edge, core[3])
    regions["south gap"] = (west_edge, core[1], east_edge, band_low)
    for bank in BANKS:
        mouth_y = band_high if bank in ("bank0", "bank1") else band_low
        print("places: %s channel x %.1f to %.1f, y %.1f to %.1f, mouth at x %.1f, y %.1f" % (
            bank, channels[bank][0], channels[bank][2], channels[bank][1], channels[bank][3],
            (channels[bank][0] + channels[bank][2]) / 2, mouth_y))
    print("places: band y %.1f to %.1f, gaps x %.1f to %.1f" % (band_low, band_high, west_edge, east_edge))

    # label the cells by the unit that their outputs reach
    cells, sinks, _ = label_cells(block)
    print("places: %d cells labelled" % len(cells))

    # place of each unit: every cell, and the cells named after the unit alone
    centres = collections.defaultdict(list)
    named = collections.defaultdict(list)
    areas = collections.Counter()
    for inst in cells:
        master = inst.getMaster()
        if master.isBlock() or is_filler(master) or is_tap(master):
            continue
        box = box_um(inst)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        unit = sinks.get(inst.getName(), "other")
        centres[unit].append(centre)
        areas[unit] += (box[2] - box[0]) * (box[3] - box[1])
        if unit_of_name(inst.getName()) == unit:
            named[unit].append(centre)

    print("places: unit, cells, um2, median x and y with the middle 80%, median of the named registers")
    for unit in sorted(centres, key=lambda name: -areas[name]):
        points = np.array(centres[unit])
        line = "places:   %-16s %6d %8.1f  x %5.1f (%5.1f to %5.1f)  y %5.1f (%5.1f to %5.1f)" % (
            unit, len(points), areas[unit], np.median(points[:, 0]), np.percentile(points[:, 0], 10),
            np.percentile(points[:, 0], 90), np.median(points[:, 1]), np.percentile(points[:, 1], 10),
            np.percentile(points[:, 1], 90))
        if named[unit]:
            registers = np.array(named[unit])
            line += "  registers %5d at x %5.1f y %5.1f" % (
                len(registers), np.median(registers[:, 0]), np.median(registers[:, 1]))
        print(line)

    # distance of each bank's cells from its channel mouth
    for bank in BANKS:
        unit = "u_" + bank
        mouth_x = (channels[bank][0] + channels[bank][2]) / 2
        mouth_y = band_high if bank in ("bank0", "bank1") else band_low
        points = np.array(centres[unit])
        distance = np.abs(points[:, 0] - mouth_x) + np.abs(points[:, 1] - mouth_y)
        print("places: %s cells from their channel mouth: median %.1f um, %.0f%% within 30 um, %.0f%% in the "
              "half of the die on the mouth's side" % (
                  bank, np.median(distance), 100 * np.mean(distance <= 30),
                  100 * np.mean((points[:, 0] > (core[0] + core[2]) / 2) == (mouth_x > (core[0] + core[2]) / 2))))

    # nets that each bank's cells share with the other units and with the bank's own memories
    for bank in BANKS:
        unit = "u_" + bank
        partners = collections.Counter()
        for net in block.getNets():
            if net.getSigType() in ("CLOCK", "POWER", "GROUND"):
                continue
            members = set()
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if inst.getMaster().isBlock():
                    members.add("memories" if unit_of_name(inst.getName()) == unit else "other memories")
                else:
                    members.add(sinks.get(inst.getName(), "other"))
            if net.getBTerms():
                members.add("ports")
            if unit in members:
                for member in members - {unit}:
                    partners[member] += 1
        print("places: nets of %s shared with %s" % (
            bank, ", ".join("%s %d" % item for item in partners.most_common(8))))

    # fill of each region: cell area over the area that the macros leave free
    fill = collections.defaultdict(collections.Counter)
    used = collections.Counter()
    taps = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_filler(master):
            continue
        box = box_um(inst)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        area = (box[2] - box[0]) * (box[3] - box[1])
        for region, rectangle in regions.items():
            if rectangle[0] <= centre[0] < rectangle[2] and rectangle[1] <= centre[1] < rectangle[3]:
                used[region] += area
                if is_tap(master):
                    taps[region] += area
                else:
                    fill[region][sinks.get(inst.getName(), "other")] += area
                break
    print("places: region, box in um, free um2, cell um2 with taps, of them taps, utilization, largest units")
    for region, rectangle in regions.items():
        free = (rectangle[2] - rectangle[0]) * (rectangle[3] - rectangle[1])
        free -= sum(overlap(box, rectangle) for box in macros.values())
        total = sum(fill[region].values())
        largest = ", ".join("%s %.0f%%" % (unit, 100 * area / max(total, 1e-9))
                            for unit, area in fill[region].most_common(4))
        print("places:   %-24s (%5.1f %5.1f %5.1f %5.1f) %7.0f %7.0f %5.0f %5.1f%%  %s" % (
            region, *rectangle, free, used[region], taps[region], 100 * used[region] / max(free, 1e-9), largest))


if __name__ == "__main__":
    main()
