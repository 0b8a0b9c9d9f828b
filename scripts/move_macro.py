# Macro moved in a copy of a DEF

import argparse
import os

import odb

parser = argparse.ArgumentParser(description="write a copy of a placed DEF with one macro moved, for the floorplan check")
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--macro", default="u_link.u_ram.u_macro")
parser.add_argument("--dx", type=float, default=0.864, help="move in um")
args = parser.parse_args()

platform = os.environ["PLATFORM_DIR"]
db = odb.dbDatabase.create()
odb.read_lef(db, f"{platform}/lef/asap7_tech_1x_201209.lef")
for flavour in ("R", "L", "SL"):
    odb.read_lef(db, f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
for macro in ("fakeram7_64x256", "fakeregfile_64x64"):
    odb.read_lef(db, f"{platform}/lef/{macro}.lef")
odb.read_def(db.getTech(), args.source)
block = db.getChip().getBlock()

# shift the macro along x, keeping its status
inst = block.findInst(args.macro)
if inst is None:
    raise SystemExit(f"move_macro: no instance {args.macro}")
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
x, y = inst.getLocation()
inst.setLocation(x + round(args.dx * block.getDbUnitsPerMicron()), y)
inst.setPlacementStatus(status)
print(f"move_macro: {args.macro} moved {args.dx} um to x {inst.getLocation()[0] / block.getDbUnitsPerMicron():.3f}")
odb.write_def(block, args.output)
