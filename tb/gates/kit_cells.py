#!/usr/bin/env python3
"""Kit cell models for gate-level simulation"""

import argparse
import pathlib
import re

KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
SUFFIXES = ["L", "SL"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--clock-to-output", type=float, default=0.02, help="flop output delay in ns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    primitives = {}
    modules = []
    for name in KIT_FILES:
        text = (pathlib.Path(args.kit) / name).read_text()
        for primitive in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", primitive).group(1), primitive)
        modules += re.findall(r"^module\b.*?^endmodule\b", text, re.S | re.M)

    # The kit models have zero delay, so a flop behind a clock gate or a clock buffer would
    # sample its neighbour's new value. The flops get a clock-to-output delay to avoid that race.
    delayed = 0
    cells = []
    for module in modules:
        name = re.match(r"module\s+(\w+)", module).group(1)
        if re.match(r"(DFF|SDF)\w*_ASAP7_75t_R$", name):
            module, count = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #(%g) (\2, " % args.clock_to_output,
                                    module, flags=re.M)
            if count != 1:
                raise SystemExit(f"{name}: expected one output buffer, found {count}")
            delayed += 1
        cells.append(module)

    # write one copy of every cell for each threshold flavour used by the netlists
    lines = ["// ASAP7 cell models, renamed for the LVT and SLVT flavours", "", "`timescale 1ns/10ps", ""]
    lines += [primitive + "\n" for primitive in primitives.values()]
    for suffix in SUFFIXES:
        for module in cells:
            lines.append("`celldefine")
            lines.append(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
            lines.append("`endcelldefine\n")
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text("\n".join(lines))
    print(f"cells: {len(cells)} kit cells in {len(SUFFIXES)} flavours, {delayed} flops delayed "
          f"by {args.clock_to_output} ns, {len(primitives)} tables, into {args.output}")


if __name__ == "__main__":
    main()
