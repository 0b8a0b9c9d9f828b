#!/usr/bin/env python3
"""Changed logic cone of registers between two gate netlists"""

import argparse
import fnmatch
import sys

from count_cells import classify, expand, read_liberty, read_netlist


class Netlist:
    """Drivers and leaves of one gate netlist. A leaf is a port or an output of a register, latch, clock gate or
    macro. A gate is named by a signature of its cell and the signatures of its inputs, so equal signatures in two
    netlists are equal logic, whatever the nets are called."""

    def __init__(self, path, top, cells):
        print(f"register_cone: reading {path}", file=sys.stderr, flush=True)
        self.cells = cells
        _, widths, directions, self.instances, assigns = read_netlist(path, top)
        self.drivers = {}
        for instance in self.instances:
            cell = cells.get(instance["cell"])
            if cell is None:
                sys.exit(f"register_cone: cell {instance['cell']} of {instance['name']} is in no Liberty file")
            for pin, tokens in instance["connections"].items():
                if pin in cell["outputs"]:
                    for net in expand(tokens, widths):
                        if net is not None:
                            self.drivers[net] = (instance, pin)
        self.aliases = {}
        for left, right in assigns:
            for target, source in zip(expand(left, widths), expand(right, widths)):
                self.aliases[target] = source
        self.inputs = {net for name, direction in directions.items() if direction == "input"
                       for net in expand([name], widths)}
        self.signatures = {}

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def input_nets(self, instance):
        cell = self.cells[instance["cell"]]
        nets = []
        for name in sorted(cell["inputs"]):
            tokens = instance["connections"].get(name)
            nets.append((name, self.resolve(expand(tokens, {})[0]) if tokens else None))
        return nets

    def leaf(self, net):
        """Name of a leaf net, or None for a gate output."""
        if net is None:
            return "constant"
        if net in self.inputs:
            return f"port {net}"
        if net not in self.drivers:
            return f"undriven {net}"
        instance, pin = self.drivers[net]
        if classify(self.cells[instance["cell"]]) in ("register", "latch", "clock_gate", "macro"):
            return f"{instance['name'].lstrip(chr(92))}/{pin}"
        return None

    def signature(self, net):
        net = self.resolve(net)
        if net in self.signatures:
            return self.signatures[net]
        name = self.leaf(net)
        if name is None:
            instance, pin = self.drivers[net]
            # mark the net first, so that a loop of gates ends
            self.signatures[net] = f"loop {net}"
            parts = [f"{pin_name}={self.signature(source)}" for pin_name, source in self.input_nets(instance)]
            name = f"{instance['cell']}.{pin}({', '.join(parts)})"
        self.signatures[net] = name
        return name

    def cone(self, net):
        """Gate output nets of the cone of a net, with the leaves under each and the readers of each."""
        support = {}
        readers = {}

        def visit(current):
            current = self.resolve(current)
            if current in support:
                return support[current]
            name = self.leaf(current)
            if name is not None:
                return {name}
            support[current] = set()
            instance, _ = self.drivers[current]
            leaves = set()
            for _, source in self.input_nets(instance):
                leaves |= visit(source)
                source = self.resolve(source)
                if self.leaf(source) is None:
                    readers.setdefault(source, set()).add(current)
            support[current] = leaves
            return leaves

        visit(net)
        return support, readers

    def registers(self, pattern):
        """Data input net of every register whose name matches pattern."""
        found = {}
        for instance in self.instances:
            name = instance["name"].lstrip("\\")
            if classify(self.cells[instance["cell"]]) == "register" and fnmatch.fnmatchcase(name, pattern):
                data = instance["connections"].get("D")
                if data:
                    found[name] = self.resolve(expand(data, {})[0])
        return found


def changed_gates(old, old_net, new, new_net):
    """Gates of the new cone that read a leaf that the old cone does not read."""
    old_support, _ = old.cone(old_net) if old_net else ({}, {})
    old_leaves = set().union(*old_support.values()) if old_support else set()
    new_support, _ = new.cone(new_net)
    new_leaves = set().union(*new_support.values()) - old_leaves
    changed = {net for net, leaves in new_support.items() if leaves & new_leaves}
    return changed, new_leaves, new_support


def describe(netlist, net, changed, support):
    """A changed gate with its inputs: a leaf, another changed gate, a gate on leaves alone, or older logic."""
    instance, pin = netlist.drivers[net]
    inputs = []
    for name, source in netlist.input_nets(instance):
        leaf = netlist.leaf(source)
        if leaf is not None:
            inputs.append(f"{name}={leaf}")
        elif source in changed:
            inputs.append(f"{name}={source}")
        else:
            driver, _ = netlist.drivers[source]
            sources = [netlist.leaf(item) for _, item in netlist.input_nets(driver)]
            if all(sources):
                inputs.append(f"{name}={source} ({driver['cell']} {driver['name']} of {', '.join(sources)})")
            else:
                inputs.append(f"{name}={source} (logic of the old cone, {len(support[source])} leaves)")
    return f"{instance['cell']} {instance['name'].lstrip(chr(92))} {pin}={net} <- {', '.join(inputs)}"


def main():
    parser = argparse.ArgumentParser(description="List the gates that feed registers in a new netlist and not in an old one.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--register", action="append", required=True, help="instance name pattern, repeated")
    parser.add_argument("--lib", action="append", required=True, help="a Liberty file, repeated")
    parser.add_argument("--top", default=None)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        read_liberty(path, cells)
    old = Netlist(arguments.old, arguments.top, cells)
    new = Netlist(arguments.new, arguments.top, cells)

    changed_count = 0
    for pattern in arguments.register:
        old_registers = old.registers(pattern)
        new_registers = new.registers(pattern)
        if not new_registers:
            sys.exit(f"register_cone: no register matches {pattern} in {arguments.new}")
        for name in sorted(new_registers):
            old_net = old_registers.get(name)
            if old_net is not None and old.signature(old_net) == new.signature(new_registers[name]):
                print(f"{name}: same cone")
                continue
            changed_count += 1
            changed, new_leaves, support = changed_gates(old, old_net, new, new_registers[name])
            print(f"{name}: D cone of {len(support)} gates, {len(changed)} of them on leaves that the old cone does not read")
            print(f"  new leaves: {', '.join(sorted(new_leaves)) or 'none'}")
            for net in sorted(changed, key=lambda item: (len(support[item]), item)):
                print(f"  {describe(new, net, changed, support)}")
    print(f"register_cone: {changed_count} register inputs changed")


if __name__ == "__main__":
    main()
