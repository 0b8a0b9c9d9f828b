#!/usr/bin/env python3
"""Scan chains of a netlist"""

import argparse
import collections
import json
import pathlib
import re
import sys

CHAIN_COUNT = 16
CLOCK_PORTS = ("core_clk", "fabric_clk")
SCAN_FLOP = re.compile(r"SDF[HL]x\w+_ASAP7_75t_\w+$")
OTHER_FLOP = re.compile(r"(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w+_ASAP7_75t_\w+$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)


def read_outputs(cell_files):
    """Output pins of each cell, from the models' port declarations."""
    outputs = {}
    for path in cell_files:
        text = pathlib.Path(path).read_text()
        for module in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", module.group(2)):
                words = re.sub(r"\[[^\]]*\]|\blogic\b|\breg\b|\bwire\b", " ", declaration.group(1))
                names.update(name for name in re.split(r"[\s,]+", words) if name)
            # ANSI headers keep their directions inside the port list
            for declaration in re.finditer(r"\boutput\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)",
                                           module.group(2)):
                names.add(declaration.group(1))
            outputs[module.group(1)] = names
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = pathlib.Path(path).read_text()
        body = text[text.index(";") + 1:]
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}
        for match in INSTANCE.finditer(body):
            cell, name, pins = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            if cell not in outputs:
                raise SystemExit(f"no model for cell {cell} of {name}")
            connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
            self.cells[name] = (cell, connections)
            for pin, net in connections.items():
                if not net:
                    continue
                if pin in outputs[cell]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, net in ASSIGN.findall(body):
            self.alias[port] = net

    def port_net(self, port):
        return self.alias.get(port, port)


def clock_domain(netlist, net, cache):
    """Follow a clock net back through buffers, inverters and clock gates to its port."""
    path = []
    while net not in cache:
        if net in CLOCK_PORTS:
            cache[net] = net
            break
        path.append(net)
        if net not in netlist.driver:
            cache[net] = "undriven"
            break
        name, _ = netlist.driver[net]
        cell, pins = netlist.cells[name]
        if CLOCK_GATE.match(cell):
            net = pins.get("CLK", "")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = pins.get("A", "")
        else:
            cache[net] = f"{cell} {name}"
            break
    for step in path:
        cache[step] = cache[net]
    return cache[net]


def next_links(netlist, net, scan_out_nets):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_out_nets:
            found.append(("port", scan_out_nets[net], inversions))
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and pins.get("Y"):
                queue.append((pins["Y"], inversions + (1 if INVERTER.match(cell) else 0)))
    return found


def trace_chain(netlist, chain, scan_out_nets):
    """Walk chain from its scan input; stop at its scan output, a fork or a dead end."""
    flops = []
    inversions = 0
    net = netlist.port_net(f"scan_in[{chain}]")
    visited = set()
    while True:
        links = next_links(netlist, net, scan_out_nets)
        if len(links) != 1:
            ends = ", ".join(f"{kind} {name}" for kind, name, _ in links) or "nothing"
            return flops, inversions, f"after {len(flops)} flops the chain reaches {ends}"
        kind, name, link_inversions = links[0]
        inversions += link_inversions
        if kind == "port":
            if name != chain:
                return flops, inversions, f"the chain ends on scan_out[{name}]"
            return flops, inversions, None
        if name in visited:
            return flops, inversions, f"the chain loops at {name}"
        visited.add(name)
        flops.append(name)
        net = netlist.cells[name][1].get("QN", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", action="append", required=True, help="cell and macro models")
    parser.add_argument("--shift-sdc", required=True, help="constraints that list the fabric_clk chains")
    parser.add_argument("--json", required=True)
    parser.add_argument("--include", required=True, help="expected values for the testbench")
    args = parser.parse_args()

    # read the chains that the shift constraints put on fabric_clk
    match = re.search(r"^set fabric_scan_chains \{([\d\s]*)\}", pathlib.Path(args.shift_sdc).read_text(), re.M)
    if not match:
        sys.exit(f"no fabric_scan_chains list in {args.shift_sdc}")
    fabric_chains = [int(word) for word in match.group(1).split()]

    print(f"scan: reading {args.netlist}")
    netlist = Netlist(args.netlist, read_outputs(args.cells))

    # count the scan flops by the clock port behind them
    cache = {}
    domains = collections.Counter()
    flop_domain = {}
    other_flops = collections.Counter()
    for name, (cell, pins) in netlist.cells.items():
        if SCAN_FLOP.match(cell):
            flop_domain[name] = clock_domain(netlist, pins.get("CLK", ""), cache)
            domains[flop_domain[name]] += 1
        elif OTHER_FLOP.match(cell):
            other_flops[cell] += 1
    for domain, count in sorted(domains.items()):
        print(f"scan: {count} scan flops on {domain}")
    print(f"scan: {sum(other_flops.values())} flops without scan ({', '.join(sorted(other_flops))})")

    # trace each chain from its scan input
    scan_out_nets = {netlist.port_net(f"scan_out[{chain}]"): chain for chain in range(CHAIN_COUNT)}
    chains = []
    on_chains = collections.Counter()
    for chain in range(CHAIN_COUNT):
        flops, inversions, problem = trace_chain(netlist, chain, scan_out_nets)
        on_chains.update(flops)
        clocks = collections.Counter(flop_domain[name] for name in flops)
        chains.append({"chain": chain, "length": len(flops), "inversions": len(flops) + inversions,
                       "clocks": dict(clocks), "problem": problem, "flops": flops})
        print(f"scan: chain {chain:2d} traced, {len(flops):5d} flops, "
              f"{'inverting' if (len(flops) + inversions) % 2 else 'not inverting'}, "
              f"clocks {', '.join(f'{clock} {count}' for clock, count in clocks.items()) or 'none'}"
              + (f"; {problem}" if problem else ""))
    unchained = len(flop_domain) - len(on_chains)
    twice = sum(1 for count in on_chains.values() if count > 1)
    print(f"scan: {unchained} scan flops on no chain, {twice} on more than one")

    summary = {"netlist": args.netlist, "flops": dict(domains), "fabric_chains": fabric_chains,
               "unchained": unchained, "chains": chains}
    pathlib.Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")

    # The testbench takes the flop counts as the expectation and checks the traced values
    # only against what it measures itself.
    fabric_mask = sum(1 << chain for chain in fabric_chains)
    lengths = ", ".join(str(entry["length"]) for entry in chains)
    parity = sum((entry["inversions"] % 2) << entry["chain"] for entry in chains)
    pathlib.Path(args.include).write_text(
        f"localparam int CORE_FLOPS = {domains['core_clk']};\n"
        f"localparam int FABRIC_FLOPS = {domains['fabric_clk']};\n"
        f"localparam logic [{CHAIN_COUNT - 1}:0] FABRIC_CHAINS = {CHAIN_COUNT}'h{fabric_mask:04x};\n"
        f"localparam int TRACED_LENGTH [{CHAIN_COUNT}] = '{{{lengths}}};\n"
        f"localparam logic [{CHAIN_COUNT - 1}:0] TRACED_INVERTING = {CHAIN_COUNT}'h{parity:04x};\n")
    print(f"scan: expectations written to {args.include}")


if __name__ == "__main__":
    main()
