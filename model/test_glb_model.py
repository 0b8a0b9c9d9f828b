"""Self-test of the reference model"""

import pathlib
import random
import unittest

import glb_model as model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def group_on(lines):
    return [lines[lane % len(lines)] * 8 + lane for lane in range(model.LANES)]


class AddressTest(unittest.TestCase):
    def test_base_ignores_low_bits_and_wraps(self):
        self.assertEqual(model.line_and_word(0x1F, 9), (1, 1))
        self.assertEqual(model.line_and_word(0xFFFFFFFFE0, 8), (0, 0))
        self.assertEqual(model.line_and_word(0, 0xFFFFFFFF), (0x1FFFFFFF, 7))

    def test_bank_fold(self):
        self.assertEqual(model.bank_of(0b01, 0), 1)
        self.assertEqual(model.bank_of(0b0101, 0), 0)
        self.assertEqual(model.bank_of(0b1101, 0), 2)
        self.assertEqual(model.bank_of(1 << 34, 0), 1)
        self.assertEqual(model.bank_of(1 << 33, 0), 2)
        self.assertEqual(model.bank_of(1, 1), 0)
        self.assertEqual(model.bank_of(0, 0x100), 1)

    def test_four_aligned_lines_fall_in_four_banks(self):
        generator = random.Random(7)
        for _ in range(500):
            line = generator.getrandbits(35) & ~3
            seed = generator.getrandbits(32)
            banks = {model.bank_of(line + offset, seed) for offset in range(4)}
            self.assertEqual(banks, {0, 1, 2, 3})


class AllocatorTest(unittest.TestCase):
    def test_lowest_lane_pick_merge_and_replay(self):
        lines = [10, 11, 10, 12, 20, 21, 20, 22]
        banks = [0, 0, 0, 0, 1, 1, 1, 2]
        schedule = model.allocate(lines, banks)
        self.assertEqual(schedule, [
            {0: (10, 0b00000101), 1: (20, 0b01010000), 2: (22, 0b10000000)},
            {0: (11, 0b00000010), 1: (21, 0b00100000)},
            {0: (12, 0b00001000)},
        ])

    def test_conflict_free_group_takes_one_cycle(self):
        glb = model.GlbModel()
        result = glb.group(0, group_on([0x100, 0x101, 0x102, 0x103]))
        self.assertEqual(result.cycles, 1)
        self.assertEqual(len(result.outcomes), 4)


class CacheTest(unittest.TestCase):
    def test_lru_victim(self):
        line_a, line_b, line_c = model.lines_in_one_set(3)
        bank = model.Bank()
        for line in (line_a, line_b):
            self.assertEqual(bank.lookup(line), "allocate")
            bank.install(line)
        self.assertEqual(bank.lookup(line_a), "hit")
        bank.install(line_c)
        self.assertEqual(bank.lookup(line_a), "hit")
        self.assertEqual(bank.lookup(line_b), "allocate")

        # an install alone leaves the other way least recent
        bank = model.Bank()
        for line in (line_a, line_b, line_c):
            bank.install(line)
        self.assertEqual(bank.lookup(line_a), "allocate")
        self.assertEqual(bank.lookup(line_b), "hit")

    def test_three_lines_in_one_set_fetch_the_evicted_line_again(self):
        glb = model.GlbModel()
        results = model.replay(CASES / "dr2_three_lines.txt", glb)
        line_a, line_b, line_c = model.lines_in_one_set(3)
        bank = model.bank_of(line_a, 0)
        self.assertEqual(glb.banks[bank].requests, [line_a, line_b, line_c, line_a])
        self.assertEqual([outcome for result in results for *_, outcome in result.outcomes],
                         ["allocate", "allocate", "hit", "allocate", "allocate"])

    def test_merge_into_line_in_flight(self):
        glb = model.GlbModel()
        glb.group(0, group_on([0x200]))
        second = glb.group(1, group_on([0x200]))
        self.assertEqual(second.outcomes[0][3], "merge")
        glb.drain()
        third = glb.group(2, group_on([0x200]))
        self.assertEqual(third.outcomes[0][3], "hit")

    def test_latency_installs_before_a_later_lookup(self):
        glb = model.GlbModel(latency=2)
        glb.group(0, group_on([0x200]))
        self.assertEqual(glb.group(1, group_on([0x200])).outcomes[0][3], "merge")
        self.assertEqual(glb.group(2, group_on([0x200])).outcomes[0][3], "hit")

    def test_entries_never_exceed_the_pool(self):
        glb = model.GlbModel()
        lines = [line for line in range(0x1000, 0x1400) if model.bank_of(line, 0) == 0][:20]
        for tag, line in enumerate(lines):
            glb.group(tag, group_on([line]))
            self.assertLessEqual(len(glb.banks[0].inflight), model.INFLIGHT_PER_BANK)
        self.assertEqual(glb.banks[0].requests, lines)

    def test_error_fill_is_not_installed(self):
        glb = model.GlbModel(error_lines=[0x300])
        glb.group(0, group_on([0x300]))
        glb.drain()
        self.assertEqual(glb.group(1, group_on([0x300])).outcomes[0][3], "allocate")

    def test_configuration_applies_to_later_groups(self):
        glb = model.GlbModel()
        first = glb.group(0, group_on([0x40]))
        glb.configure(model.CMD_SET_BASE, 0x20 * 0x10 + 0x1F)
        second = glb.group(1, group_on([0x40]))
        self.assertEqual(first.outcomes[0][1], 0x40)
        self.assertEqual(second.outcomes[0][1], 0x50)
        self.assertEqual(second.data[0], (0x20 * 0x10 + 0x40 * 32) >> 2)

    def test_invalidate_clears_the_tags(self):
        glb = model.GlbModel()
        glb.group(0, group_on([0x200]))
        glb.configure(model.CMD_INVALIDATE)
        self.assertEqual(glb.group(1, group_on([0x200])).outcomes[0][3], "allocate")


class ProbeTest(unittest.TestCase):
    def requested(self, glb):
        return [line for bank in glb.banks for line in bank.requests]

    def probe_after_miss(self, revision, line, enable=1):
        glb = model.GlbModel(revision=revision)
        glb.configure(model.CMD_SET_BASE, line * 32)
        glb.configure(model.CMD_SET_PREFETCH, enable)
        glb.group(0, list(range(model.LANES)))
        return self.requested(glb)

    def test_next_line_inside_a_page(self):
        line = 0x2468 * 128 + 5
        self.assertEqual(self.probe_after_miss("A0", line), [line])
        self.assertEqual(sorted(self.probe_after_miss("B0", line)), [line, line + 1])
        self.assertEqual(sorted(self.probe_after_miss("B1", line)), [line, line + 1])
        self.assertEqual(self.probe_after_miss("B1", line, enable=0), [line])

    def test_no_probe_from_the_last_line_of_a_page(self):
        line = 0x2468 * 128 + 127
        self.assertEqual(sorted(self.probe_after_miss("B0", line)), [line, line + 1])
        self.assertEqual(self.probe_after_miss("B1", line), [line])
        self.assertEqual(sorted(self.probe_after_miss("B1", line - 1)), [line - 1, line])

    def test_last_line_of_the_address_space(self):
        last = (1 << model.LINE_BITS) - 1
        self.assertEqual(sorted(self.probe_after_miss("B0", last)), [0, last])
        self.assertEqual(self.probe_after_miss("B1", last), [last])

    def test_present_line_is_not_probed_and_keeps_its_age(self):
        glb = model.GlbModel(revision="B1")
        glb.group(0, group_on([0x201]))
        glb.drain()
        bank = glb.banks[model.bank_of(0x201, 0)]
        age = bank.lru[0x201 % model.SETS]
        glb.configure(model.CMD_SET_PREFETCH, 1)
        glb.group(1, group_on([0x200]))
        self.assertEqual(self.requested(glb).count(0x201), 1)
        self.assertEqual(bank.lru[0x201 % model.SETS], age)

    def test_probe_leaves_the_reserve(self):
        glb = model.GlbModel(revision="B1")
        glb.configure(model.CMD_SET_PREFETCH, 1)
        lines = [line for line in range(0x4000, 0x8000)
                 if model.bank_of(line, 0) == 0 and model.bank_of(line + 1, 0) == 0][:5]
        self.assertEqual(len(lines), 5)
        probes = []
        for tag, line in enumerate(lines):
            glb.group(tag, group_on([line]))
            probes.append(glb.banks[0].counts.probes)

        # two demand misses and two probes leave four entries free, so the next probes meet the reserve
        self.assertEqual(probes, [1, 2, 2, 2, 2])
        self.assertEqual(len(glb.banks[0].inflight), 7)


class CasesTest(unittest.TestCase):
    def test_cases_match_the_generator(self):
        self.assertEqual(model.write_cases(CASES, check=True), 0)


if __name__ == "__main__":
    unittest.main()
