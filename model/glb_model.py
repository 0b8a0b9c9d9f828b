#!/usr/bin/env python3
"""Gather line buffer reference model"""

import argparse
import pathlib
import sys
from dataclasses import dataclass, field

LANES = 8
BANKS = 4
SETS = 64
WAYS = 2
INFLIGHT_PER_BANK = 8
ADDRESS_BITS = 40
LINE_BITS = 35

# next-line probes of B0 and B1
REVISIONS = ("A0", "B0", "B1")
ENTRY_RESERVE = 3
PAGE_LINE_BITS = 7

CMD_SET_BASE = 0
CMD_SET_SEED = 1
CMD_SET_PREFETCH = 2
CMD_INVALIDATE = 3


def element_address(base, index):
    return ((base & ~0x1F) + 4 * (index & 0xFFFFFFFF)) & ((1 << ADDRESS_BITS) - 1)


def line_and_word(base, index):
    address = element_address(base, index)
    return address >> 5, (address >> 2) & 7


def bank_of(line, seed):
    x = (line ^ (seed & 0xFFFFFFFF)) & ((1 << LINE_BITS) - 1)
    bank = 0
    for shift in range(0, 34, 2):
        bank ^= (x >> shift) & 3
    return bank ^ ((x >> 34) & 1)


def probe_target(line, revision):
    """The line that a demand miss on line offers to the probes, or None."""
    if revision == "A0":
        return None
    if revision == "B1" and line % (1 << PAGE_LINE_BITS) == (1 << PAGE_LINE_BITS) - 1:
        return None
    return (line + 1) % (1 << LINE_BITS)


def element_value(address):
    """Memory image of the cases: every element holds its own word address."""
    return (address >> 2) & 0xFFFFFFFF


def allocate(lines, banks):
    """Allocator issue per cycle: a list of {bank: (line, lane mask)}."""
    remaining = list(range(len(lines)))
    cycles = []
    while remaining:
        issued = {}

        # pick the lowest remaining lane of each bank
        for lane in remaining:
            if banks[lane] not in issued:
                issued[banks[lane]] = [lines[lane], 0]

        # merge every lane on the picked line
        for lane in remaining:
            picked = issued[banks[lane]]
            if picked[0] == lines[lane]:
                picked[1] |= 1 << lane

        # replay the rest next cycle
        remaining = [lane for lane in remaining if not issued[banks[lane]][1] >> lane & 1]
        cycles.append({bank: tuple(picked) for bank, picked in sorted(issued.items())})
    return cycles


@dataclass
class BankCounts:
    hit: int = 0
    merge: int = 0
    allocate: int = 0
    hit_lanes: int = 0
    miss_lanes: int = 0
    probes: int = 0


@dataclass
class Bank:
    tags: list = field(default_factory=lambda: [[None] * WAYS for _ in range(SETS)])
    lru: list = field(default_factory=lambda: [0] * SETS)
    inflight: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    counts: BankCounts = field(default_factory=BankCounts)

    def lookup(self, line):
        """Stage C outcome of one lookup: hit, merge or allocate."""
        line_set, tag = line % SETS, line // SETS
        ways = self.tags[line_set]
        if tag in ways:
            self.lru[line_set] = 1 - ways.index(tag)
            return "hit"
        if any(entry_line == line for entry_line, _ in self.inflight):
            return "merge"
        self.requests.append(line)
        return "allocate"

    def probe(self, line):
        """A probe reads the line unless it is present or in flight, and leaves the LRU bit alone."""
        if line // SETS in self.tags[line % SETS]:
            return "present"
        if any(entry_line == line for entry_line, _ in self.inflight):
            return "in flight"
        if INFLIGHT_PER_BANK - len(self.inflight) <= ENTRY_RESERVE:
            return "reserve"
        self.requests.append(line)
        return "allocate"

    def install(self, line, error=False):
        line_set, tag = line % SETS, line // SETS
        if error:
            return
        ways = self.tags[line_set]
        victim = ways.index(None) if None in ways else self.lru[line_set]
        ways[victim] = tag
        self.lru[line_set] = 1 - victim


@dataclass
class GroupResult:
    tag: int
    cycles: int
    outcomes: list
    data: list


class GlbModel:
    """Transaction-level model of the cache.

    Fills install in the order of their AR requests within a bank. With a
    latency they install that many allocator cycles after the request, else
    only at a drain or when their bank has no free entry. A0 stores the
    prefetch enable and does nothing with it. B0 and B1 probe the next line
    after each cycle's demand misses, as far as the entries allow, and B1
    never probes from the last line of a page.
    """

    def __init__(self, latency=None, error_lines=(), revision="A0"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.base = 0
        self.seed = 0
        self.prefetch_enable = 0
        self.latency = latency
        self.error_lines = set(error_lines)
        self.banks = [Bank() for _ in range(BANKS)]
        self.cycle = 0
        self.groups = 0

    def configure(self, command, operand=0):
        if command == CMD_SET_BASE:
            self.base = operand & ((1 << ADDRESS_BITS) - 1) & ~0x1F
        elif command == CMD_SET_SEED:
            self.seed = operand & 0xFFFFFFFF
        elif command == CMD_SET_PREFETCH:
            self.prefetch_enable = operand & 1
        elif command == CMD_INVALIDATE:
            self.drain()
            for bank in self.banks:
                bank.tags = [[None] * WAYS for _ in range(SETS)]
                bank.lru = [0] * SETS
        else:
            raise ValueError(f"unknown command {command}")

    def _install_oldest(self, bank):
        line, _ = bank.inflight.pop(0)
        bank.install(line, line in self.error_lines)

    def _install_due(self):
        if self.latency is None:
            return
        for bank in self.banks:
            while bank.inflight and bank.inflight[0][1] <= self.cycle:
                self._install_oldest(bank)

    def drain(self):
        for bank in self.banks:
            while bank.inflight:
                self._install_oldest(bank)

    def group(self, tag, indices):
        if len(indices) != LANES:
            raise ValueError("a lookup group has eight lanes")
        lines, words = zip(*(line_and_word(self.base, index) for index in indices))
        banks = [bank_of(line, self.seed) for line in lines]
        outcomes = []
        schedule = allocate(lines, banks)
        for issued in schedule:
            self._install_due()
            offers = []
            for bank_number, (line, mask) in issued.items():
                bank = self.banks[bank_number]

                # wait for the oldest fill when no entry is free
                if len(bank.inflight) == INFLIGHT_PER_BANK and not any(
                        entry_line == line for entry_line, _ in bank.inflight):
                    self._install_oldest(bank)

                outcome = bank.lookup(line)
                lanes = bin(mask).count("1")
                if outcome == "hit":
                    bank.counts.hit += 1
                    bank.counts.hit_lanes += lanes
                else:
                    setattr(bank.counts, outcome, getattr(bank.counts, outcome) + 1)
                    bank.counts.miss_lanes += lanes
                if outcome == "allocate":
                    due = None if self.latency is None else self.cycle + self.latency
                    bank.inflight.append((line, due))
                if outcome != "hit" and self.prefetch_enable:
                    offers.append(probe_target(line, self.revision))
                outcomes.append((bank_number, line, mask, outcome))

            # probes of the next lines, in the bank of each under the seed in force
            for target in offers:
                if target is None:
                    continue
                bank = self.banks[bank_of(target, self.seed)]
                if bank.probe(target) == "allocate":
                    bank.counts.probes += 1
                    due = None if self.latency is None else self.cycle + self.latency
                    bank.inflight.append((target, due))
            self.cycle += 1
        self.groups += 1
        data = [element_value(element_address(self.base, index)) for index in indices]
        return GroupResult(tag, len(schedule), outcomes, data)

    def report(self):
        lines = [f"groups {self.groups}, allocator cycles {self.cycle}"]
        for number, bank in enumerate(self.banks):
            counts = bank.counts
            lines.append(
                f"bank {number}: hit {counts.hit}, merge {counts.merge}, allocate {counts.allocate}, "
                f"hit lanes {counts.hit_lanes}, miss lanes {counts.miss_lanes}, probes {counts.probes}")
        for number, bank in enumerate(self.banks):
            stream = " ".join(f"0x{line:09x}" for line in bank.requests)
            lines.append(f"bank {number} AR lines: {stream}")
        return "\n".join(lines)


def parse_number(text):
    return int(text, 0)


def replay(path, model, verbose=False):
    """Run a stimulus file through the model; return the group results."""
    results = []
    for number, raw in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = raw.split("#", 1)[0].split()
        if not text:
            continue
        keyword, arguments = text[0], [parse_number(value) for value in text[1:]]
        if keyword == "base":
            model.configure(CMD_SET_BASE, arguments[0])
        elif keyword == "seed":
            model.configure(CMD_SET_SEED, arguments[0])
        elif keyword == "prefetch":
            model.configure(CMD_SET_PREFETCH, arguments[0])
        elif keyword == "invalidate":
            model.configure(CMD_INVALIDATE)
        elif keyword == "drain":
            model.drain()
        elif keyword == "group":
            result = model.group(arguments[0], arguments[1:])
            results.append(result)
            if verbose:
                issued = ", ".join(f"b{bank} 0x{line:x}/{mask:02x} {outcome}"
                                   for bank, line, mask, outcome in result.outcomes)
                print(f"group {result.tag:2d}: {result.cycles} cycles: {issued}")
        else:
            raise ValueError(f"{path}:{number}: unknown keyword {keyword}")
    return results


# project test cases

def lines_in_one_set(count, line_set=5, bank=None, seed=0):
    """The first lines, by tag, that share one set and one bank."""
    found = []
    tag = 1
    while len(found) < count:
        line = tag * SETS + line_set
        if bank is None:
            bank = bank_of(line, seed)
        if bank_of(line, seed) == bank:
            found.append(line)
        tag += 1
    return found


def group_on_lines(tag, lines):
    """Group with lane n on lines[n % len(lines)], word n."""
    indices = [lines[lane % len(lines)] * 8 + lane for lane in range(LANES)]
    return f"group {tag} " + " ".join(f"0x{index:x}" for index in indices)


def make_cases():
    cases = {}

    # three lines in one set of one bank
    line_a, line_b, line_c = lines_in_one_set(3)
    cases["dr2_three_lines.txt"] = "\n".join([
        f"# lines 0x{line_a:x} 0x{line_b:x} 0x{line_c:x}: one set, one bank",
        group_on_lines(0, [line_a]),
        group_on_lines(1, [line_b]),
        "drain",
        group_on_lines(2, [line_b]),
        group_on_lines(3, [line_c]),
        "drain",
        group_on_lines(4, [line_a]),
        "drain",
    ]) + "\n"

    # conflict free: two lanes on each of four consecutive aligned lines
    rows = ["# lanes 2n and 2n+1 on line 4k+n, so the four lines fall in four banks"]
    for group in range(16):
        first = 0x1000 + 4 * group
        rows.append(group_on_lines(group % 64, [first, first + 1, first + 2, first + 3]))
    rows.append("drain")
    for group in range(16):
        first = 0x1000 + 4 * group
        rows.append(group_on_lines((16 + group) % 64, [first, first + 1, first + 2, first + 3]))
    cases["conflict_free.txt"] = "\n".join(rows) + "\n"

    # eight lines in one bank, eight sets: eight allocator cycles
    same_bank = []
    line = 0x2000
    while len(same_bank) < LANES:
        if bank_of(line, 0) == 0:
            same_bank.append(line)
        line += 1
    cases["bank_conflict.txt"] = "\n".join([
        "# eight lines of bank 0",
        group_on_lines(0, same_bank),
        "drain",
        group_on_lines(1, same_bank),
    ]) + "\n"

    # back-to-back groups on four lines in flight
    rows = ["# every group on the same four lines, no drain between them"]
    for group in range(8):
        rows.append(group_on_lines(group, [0x3000, 0x3001, 0x3002, 0x3003]))
    cases["merge.txt"] = "\n".join(rows) + "\n"

    # every lane on its own line: entries of every bank run out
    rows = ["# each lane on its own line, 16 groups, no drain"]
    for group in range(16):
        first = 0x4000 + 8 * group
        rows.append(group_on_lines(group, [first + lane for lane in range(LANES)]))
    cases["exhaust.txt"] = "\n".join(rows) + "\n"

    cases["README"] = (
        "Stimulus files of the reference model, one command a line: group TAG I0..I7 (eight element "
        "indices), base ADDRESS, seed VALUE, prefetch 0|1, invalidate, drain (wait until every lane "
        "has returned); numbers in C notation, # starts a comment. Expected counts: "
        "python3 model/glb_model.py replay FILE.\n")
    return cases


def write_cases(directory, check=False):
    directory = pathlib.Path(directory)
    status = 0
    for name, text in make_cases().items():
        path = directory / name
        if check:
            if not path.exists() or path.read_text() != text:
                print(f"case {path}: differs from the generator")
                status = 1
            else:
                print(f"case {path}: up to date")
        else:
            directory.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(f"case {path}: written")
    return status


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Gather line buffer reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("replay", help="replay a stimulus file and print the expected counts")
    run.add_argument("stimulus")
    run.add_argument("--latency", type=int, help="allocator cycles from AR request to install")
    run.add_argument("--error-line", type=parse_number, action="append", default=[],
                     help="line answered with an error response")
    run.add_argument("--revision", choices=REVISIONS, default="A0")
    run.add_argument("--verbose", action="store_true")
    cases = commands.add_parser("cases", help="write the project's test cases")
    cases.add_argument("directory")
    cases.add_argument("--check", action="store_true", help="compare instead of writing")
    options = parser.parse_args(arguments)

    if options.command == "replay":
        model = GlbModel(options.latency, options.error_line, options.revision)
        replay(options.stimulus, model, options.verbose)
        print(model.report())
        return 0
    return write_cases(options.directory, options.check)


if __name__ == "__main__":
    sys.exit(main())
