#!/usr/bin/env python3
"""Broken copies of a scan netlist"""

import argparse
import json
import pathlib
import re


def pin_net(text, instance, pin):
    block = instance_block(text, instance)
    return re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", text[block[0]:block[1]]).group(1).strip()


def instance_block(text, instance):
    start = re.search(re.escape(instance) + r"\s+\(", text)
    if not start:
        raise SystemExit(f"instance {instance} not found")
    return start.start(), text.index(");", start.start())


def set_pin(text, instance, pin, net):
    first, last = instance_block(text, instance)
    block, count = re.subn(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", f".{pin}({net} )",
                           text[first:last])
    if count != 1:
        raise SystemExit(f"{instance} has {count} {pin} pins")
    return text[:first] + block + text[last:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chains traced in the netlist")
    parser.add_argument("--variant", required=True, choices=["swap", "cut", "skip", "extra", "mix", "gate"])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    chains = [entry["flops"] for entry in json.load(open(args.chains))["chains"]]

    # cross chains 0 and 1 at different depths
    if args.variant == "swap":
        first, second = chains[0][100], chains[1][500]
        first_net, second_net = pin_net(text, first, "SI"), pin_net(text, second, "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        change = f"scan inputs of {first} and {second} exchanged"

    # cut chain 3 in the middle
    elif args.variant == "cut":
        flop = chains[3][500]
        text = set_pin(text, flop, "SI", "1'b0")
        change = f"scan input of {flop} tied low"

    # leave one flop of chain 4 out
    elif args.variant == "skip":
        flop, after = chains[4][300], chains[4][301]
        text = set_pin(text, after, "SI", pin_net(text, flop, "SI"))
        change = f"{flop} bypassed"

    # move one flop from chain 6 into chain 0
    elif args.variant == "extra":
        moved, after = chains[6][200], chains[6][201]
        before, behind = chains[0][700], chains[0][701]
        text = set_pin(text, after, "SI", pin_net(text, moved, "SI"))
        text = set_pin(text, moved, "SI", pin_net(text, before, "QN"))
        text = set_pin(text, behind, "SI", pin_net(text, moved, "QN"))
        change = f"{moved} moved between {before} and {behind}"

    # clock one flop of a core_clk chain from fabric_clk
    elif args.variant == "mix":
        flop = chains[2][400]
        text = set_pin(text, flop, "CLK", "fabric_clk")
        change = f"{flop} clocked by fabric_clk"

    # take the first clock gate's test enable off scan_en
    else:
        gate = re.search(r"^\s*ICG\w+\s+(\\\S+|\w+)\s*\(", text, re.M).group(1)
        text = set_pin(text, gate, "SE", "1'b0")
        change = f"test enable of clock gate {gate} tied low"

    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text(text)
    print(f"scan variant {args.variant}: {change}")


if __name__ == "__main__":
    main()
