#!/usr/bin/env python3
"""Reset flop names for the reset reach testbench"""

import argparse
import pathlib
import re
import sys

DOMAINS = {"CORE": "u_core_rst", "FABRIC": "u_fabric_rst"}
FLOPS = {"STAGE1": "reset_stage1", "STAGE2": "reset_stage2"}
UNSET = {"REQUEST": "no port sets the request, a plain flop that follows the second stage"}
WATCHED = {
    "CORE_ROOT": ("u_resets.u_core_rst.reset", "core_rst"),
    "FABRIC_ROOT": ("u_resets.u_fabric_rst.reset", "fabric_rst"),
    "CORE_COPY": ("u_resets.u_core_rst_fabric.sync_stage2", "core_rst_fabric"),
    "FABRIC_COPY": ("u_resets.u_fabric_rst_core.sync_stage2", "fabric_rst_core"),
}
DUT = "bench.dut"


def rtl_macros(folder):
    """Macros for the RTL in folder, whose synchronizer may lack some of the flops."""
    text = (folder / "glb_reset_sync.sv").read_text()
    lines = []
    for domain, instance in DOMAINS.items():
        for flop, name in FLOPS.items():
            macro = f"{domain}_{flop}"
            if re.search(rf"^\s*{name}\s*<=", text, re.M):
                path = f"{DUT}.u_resets.{instance}.{name}"
                lines += [f"`define {macro}_SET {path}", f"`define {macro}_VALUE {path}"]
            else:
                lines.append(f'`define {macro}_MISSING "the RTL of glb_reset_sync has no flop named {name}"')
        for flop, reason in UNSET.items():
            lines.append(f'`define {domain}_{flop}_MISSING "{reason}"')
    for macro, (_, net) in WATCHED.items():
        lines.append(f"`define {macro} {DUT}.{net}")
    return lines


def parse_cells(text):
    """Instances of the netlist as {name: (cell, {pin: net})}, names without their escape."""
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells[name.lstrip("\\")] = (cell, pins)
    return cells


def escaped(name):
    return f"{DUT}.\\{name} "


def find_flop(cells, path):
    """The flop whose name is the RTL path with a suffix that synthesis adds, or None."""
    pattern = re.compile(re.escape(path) + r"(\$_\w*DFF\w*_|_reg)?$")
    found = [name for name, (cell, pins) in cells.items() if pattern.match(name) and "CLK" in pins]
    return found[0] if len(found) == 1 else None


def netlist_macros(path):
    """Macros for a netlist, with the node of each cell that sets the flop as its reset port does."""
    cells = parse_cells(path.read_text())
    constant = {"1'b1", "1'h1", "1'b0", "1'h0"}
    for cell, pins in cells.values():
        if cell.startswith(("TIEHI", "TIELO")):
            constant.update(pins.values())
    lines = []
    for domain, instance in DOMAINS.items():
        for flop, name in FLOPS.items():
            macro = f"{domain}_{flop}"
            rtl_path = f"u_resets.{instance}.{name}"
            found = find_flop(cells, rtl_path)
            if found is None:
                lines.append(f'`define {macro}_MISSING "the netlist has no single flop named {rtl_path}"')
                continue
            cell, pins = cells[found]
            active = [pin for pin in ("SETN", "RESETN") if pin in pins and pins[pin] not in constant]
            if len(active) != 1 or "QN" not in pins:
                lines.append(f'`define {macro}_MISSING "{found} ({cell}) has no single asynchronous pin in use"')
                continue

            # The cell model inverts SETN into int_fwire_r and RESETN into int_fwire_s, which set QN low and high.
            node, value = ("int_fwire_r", f"(~{escaped(found)}.QN)") if active[0] == "SETN" \
                else ("int_fwire_s", f"{escaped(found)}.QN")
            lines += [f"`define {macro}_SET {escaped(found)}.{node}", f"`define {macro}_VALUE {value}"]
            print(f"{macro}: {found} ({cell}), set through {active[0]}")
        for flop, reason in UNSET.items():
            lines.append(f'`define {domain}_{flop}_MISSING "{reason}"')
    for macro, (rtl_path, _) in WATCHED.items():
        found = find_flop(cells, rtl_path)
        if found is None:
            sys.exit(f"reset_flops: the netlist has no single flop named {rtl_path}, so releases cannot be timed")
        cell, pins = cells[found]
        value = f"(~{escaped(found)}.QN)" if "QN" in pins else f"{escaped(found)}.Q"
        lines.append(f"`define {macro} {value}")
        print(f"{macro}: {found} ({cell})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", type=pathlib.Path, help="folder of the RTL")
    source.add_argument("--netlist", type=pathlib.Path, help="flat netlist of the block")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    lines = rtl_macros(args.rtl) if args.rtl else netlist_macros(args.netlist)
    header = [f"// Reset flops of {args.rtl or args.netlist}, written by tb/reset/reset_flops.py", ""]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(header + lines) + "\n")
    missing = [line.split()[1] for line in lines if "_MISSING" in line]
    print(f"reset_flops: {len(lines)} names into {args.output}, {len(missing)} flops missing {' '.join(missing)}")


if __name__ == "__main__":
    main()
