"""Pin timing: lanes, decisions, packets, commit and swap, reset."""

import unittest

import numpy as np

import channel
import mlse_model as model
from mlse_model import BAD_ADDRESS, BAD_LENGTH, BAD_OPCODE, BUSY, COMMIT, DONE, NOP, OK, READ, RESYNC, WRITE
from stimulus import Stimulus

BANK = [40, 2, 6, -3, -5, 4, 38, -2, 10, -6, 2, 1, 1, -3, 9, 5]
OTHER_BANK = [-38, 5, 3, 7, 2, -4, 0, 40, 8, 8, -3, 0, 2, 1, -10, 4]
QUIET = (0, 0, 0, 0)

# Figures of the interface document (Decisions, Reset), written out here so that the tests hold the model's
# constants to the document and not to themselves.
DECISION_DELAY = 11
LATENCY = 75
RESET_OUTPUT_DELAY = 3


def bits(coefficients):
    return model.coefficient_bits(coefficients)


def run(stimulus, decode=False):
    block = model.MlseBlock(decode=decode)
    return block, block.run(stimulus.pins)


def responses(outputs):
    return {cycle: pins.response_data for cycle, pins in enumerate(outputs) if pins.response_valid}


def decisions(outputs, lane):
    return {cycle: pins.decision_data >> (4 * lane) & 15
            for cycle, pins in enumerate(outputs) if pins.decision_valid >> lane & 1}


def aligned_period(stimulus, start, lanes=range(model.TILES), count=544):
    for lane in lanes:
        stimulus.full_rate(lane, start, [QUIET] * count)


class InterfaceExamples(unittest.TestCase):
    """Commit in cycle 1,000, aligned lanes at full rate, B271 in cycle 1,300."""

    def scenario(self, extra=None, idle=False):
        stimulus = Stimulus()
        first = stimulus.start()
        stimulus.write_bank(first, bits(BANK), tag=1)
        if not idle:
            aligned_period(stimulus, 757)
            aligned_period(stimulus, 1301, count=20)
        stimulus.commit(1000, tag=0x42)
        if extra:
            extra(stimulus)
        stimulus.extend(1400)
        return run(stimulus)

    def test_swap_and_done(self):
        block, outputs = self.scenario()
        commit = block.commits[0]
        self.assertEqual(commit.swap_cycles, [1301] * model.TILES)
        seen = responses(outputs)
        self.assertEqual(seen[1003], model.response_word(COMMIT, 0x42, OK, 0, 0))
        self.assertEqual(seen[1308], model.response_word(COMMIT, 0x42, DONE, 0, 0))
        new_bank = model.compute_bank(bits(BANK))
        for period in block.periods:
            self.assertEqual(period.bank, new_bank if period.cycle >= 1301 else model.ZERO_BANK)

    def test_read_and_commit_around_done(self):
        # DONE in 1,308 = d, so 1,306 is d - 2 and 1,307 is d - 1
        _, outputs = self.scenario(lambda s: s.read(1306, 8, tag=5))
        self.assertEqual(responses(outputs)[1309], model.response_word(READ, 5, OK, 8, 1))
        _, outputs = self.scenario(lambda s: s.read(1307, 8, tag=5))
        self.assertEqual(responses(outputs)[1310], model.response_word(READ, 5, OK, 8, 1 << 16))
        new_word = bits(BANK) & model.MASK32
        _, outputs = self.scenario(lambda s: s.read(1306, 4, tag=8))
        self.assertEqual(responses(outputs)[1309], model.response_word(READ, 8, OK, 4, 0))
        _, outputs = self.scenario(lambda s: s.read(1307, 4, tag=8))
        self.assertEqual(responses(outputs)[1310], model.response_word(READ, 8, OK, 4, new_word))
        _, outputs = self.scenario(lambda s: s.commit(1306, tag=6))
        self.assertEqual(responses(outputs)[1309], model.response_word(COMMIT, 6, BUSY, 0, 0))
        block, outputs = self.scenario(lambda s: s.commit(1307, tag=7))
        self.assertEqual(responses(outputs)[1308], model.response_word(COMMIT, 0x42, DONE, 0, 0))
        self.assertEqual(responses(outputs)[1310], model.response_word(COMMIT, 7, OK, 0, 0))
        self.assertEqual(block.commits[1].cycle, 1307)

    def test_nop_moves_done(self):
        _, outputs = self.scenario(lambda s: s.nop(1305, tag=9))
        seen = responses(outputs)
        self.assertEqual(seen[1308], model.response_word(NOP, 9, OK, 0, 0))
        self.assertEqual(seen[1309], model.response_word(COMMIT, 0x42, DONE, 0, 0))

    def test_idle_lanes(self):
        block, outputs = self.scenario(idle=True)
        self.assertEqual(block.commits[0].swap_cycles, [1128] * model.TILES)
        self.assertEqual(responses(outputs)[1135], model.response_word(COMMIT, 0x42, DONE, 0, 0))


class Decisions(unittest.TestCase):
    def committed(self):
        stimulus = Stimulus()
        first = stimulus.start()
        stimulus.write_bank(first, bits(BANK))
        stimulus.commit(first + 4)
        return stimulus, first + 4 + model.ARM_DELAY

    def test_full_rate_timing_and_values(self):
        stimulus, start = self.committed()
        rng = np.random.default_rng(90)
        samples, _ = channel.period_samples(BANK, rng, sigma=6.0)
        stimulus.full_rate(3, start, samples)
        stimulus.extend(start + 544 + 20)
        _, outputs = run(stimulus, decode=True)
        seen = decisions(outputs, 3)
        bank = model.TileBank(model.compute_bank(bits(BANK)))
        expected = {}
        for window in range(2):
            values = model.decode_window(bank, samples[window::2])
            for index, pair in enumerate(range(16, 240)):
                arrival = start + 2 * pair + window
                expected[arrival + LATENCY] = values[index]
                self.assertEqual(start + 2 * (pair + 32) + window + DECISION_DELAY, arrival + LATENCY)
        self.assertEqual(seen, expected)
        self.assertFalse(any(pins.decision_valid & ~(1 << 3) for pins in outputs))

    def test_gaps_delay_decisions(self):
        stimulus, start = self.committed()
        rng = np.random.default_rng(91)
        samples, _ = channel.period_samples(BANK, rng, sigma=4.0)
        cycles = []
        cycle = start
        while len(cycles) < 544:
            if rng.random() < 0.7:
                cycles.append(cycle)
            cycle += 1 + (40 if len(cycles) == 300 else 0)
        stimulus.pairs(7, cycles, samples)
        stimulus.extend(cycles[-1] + 20)
        _, outputs = run(stimulus, decode=True)
        seen = decisions(outputs, 7)
        bank = model.TileBank(model.compute_bank(bits(BANK)))
        expected = {}
        for window in range(2):
            values = model.decode_window(bank, samples[window::2])
            for index, pair in enumerate(range(16, 240)):
                expected[cycles[2 * (pair + 32) + window] + DECISION_DELAY] = values[index]
        self.assertEqual(seen, expected)


class Windows(unittest.TestCase):
    def test_abandon_after_256_empty_cycles(self):
        stimulus = Stimulus()
        start = stimulus.start() + 10
        stimulus.full_rate(0, start, [QUIET] * 100)
        stimulus.full_rate(0, start + 100 + 255, [QUIET] * 20, window_start=1)
        stimulus.full_rate(1, start, [QUIET] * 100)
        stimulus.pair(1, start + 100 + 256, QUIET)
        stimulus.pair(1, start + 100 + 257, QUIET)
        stimulus.full_rate(1, start + 100 + 258, [QUIET] * 20, window_start=1)
        stimulus.extend(start + 500)
        block, _ = run(stimulus)
        lane0 = [p for p in block.periods if p.lane == 0]
        lane1 = [p for p in block.periods if p.lane == 1]
        self.assertEqual([(p.cycle, p.pairs) for p in lane0], [(start, 120)])
        self.assertEqual([(p.cycle, p.pairs, p.abandoned) for p in lane1],
                         [(start, 100, True), (start + 358, 20, False)])
        self.assertEqual(lane1[0].end_cycle, start + 99 + 257)

    def test_window_start_rules(self):
        stimulus = Stimulus()
        start = stimulus.start() + 10
        stimulus.pair(2, start - 2, QUIET)
        stimulus.flag(2, start - 1)
        stimulus.full_rate(2, start, [QUIET] * 544)
        for cycle in (start + 1, start + 17, start + 300):
            stimulus.at(cycle).sample_window_start |= 1 << 2
        stimulus.full_rate(2, start + 544, [QUIET] * 4, window_start=1)
        stimulus.extend(start + 600)
        block, _ = run(stimulus)
        self.assertEqual([(p.cycle, p.pairs) for p in block.periods], [(start, 544), (start + 544, 4)])


class Configuration(unittest.TestCase):
    def test_statuses_in_order(self):
        stimulus = Stimulus()
        cycle = stimulus.start()
        header = model.packet_header
        packets = [
            ([header(NOP, 1, 0x33)], [], model.response_word(NOP, 1, OK, 0x33, 0)),
            ([header(WRITE, 2, 1), 0x1122334455667788], [3], model.response_word(WRITE, 2, OK, 1, 0)),
            ([header(READ, 3, 2)], [], model.response_word(READ, 3, OK, 2, 0x55667788)),
            ([header(0x04, 4, 9)], [], model.response_word(0x04, 4, BAD_OPCODE, 9, 0)),
            ([header(0xFF, 5), 0, 0], [], model.response_word(0xFF, 5, BAD_OPCODE, 0, 0)),
            ([header(WRITE, 6, 5)], [], model.response_word(WRITE, 6, BAD_LENGTH, 5, 0)),
            ([header(WRITE, 7, 0), 1, 2], [2, 0], model.response_word(WRITE, 7, BAD_LENGTH, 0, 0)),
            ([header(READ, 8, 0), 0], [], model.response_word(READ, 8, BAD_LENGTH, 0, 0)),
            ([header(WRITE, 9, 2), 5], [], model.response_word(WRITE, 9, BAD_ADDRESS, 2, 0)),
            ([header(READ, 10, 9)], [], model.response_word(READ, 10, BAD_ADDRESS, 9, 0)),
            ([header(READ, 11, 3)], [], model.response_word(READ, 11, OK, 3, 0x11223344)),
            ([header(COMMIT, 12)], [], model.response_word(COMMIT, 12, OK, 0, 0)),
            ([header(COMMIT, 13), 0], [], model.response_word(COMMIT, 13, BAD_LENGTH, 0, 0)),
            ([header(COMMIT, 14)], [], model.response_word(COMMIT, 14, BUSY, 0, 0)),
            ([header(READ, 15, 8)], [], model.response_word(READ, 15, OK, 8, 1)),
        ]
        expected = {}
        started = {}
        for beats, gaps, response in packets:
            started[beats[0] >> 48 & 0xFF] = cycle
            last = stimulus.packet(cycle, beats, gaps)
            expected[last + 3] = response
            cycle = last + 2
        commit_cycle = started[12]
        stimulus.read(commit_cycle + 140, 8, tag=16)
        stimulus.read(commit_cycle + 141, 7, tag=17)
        stimulus.extend(commit_cycle + 150)
        _, outputs = run(stimulus)
        seen = responses(outputs)
        for due, word in expected.items():
            self.assertEqual(seen.pop(due), word, due)
        self.assertEqual(seen.pop(commit_cycle + 143), model.response_word(READ, 16, OK, 8, 1 << 16))
        self.assertEqual(seen.pop(commit_cycle + 144), model.response_word(READ, 17, OK, 7, 0x11223344))
        self.assertEqual(list(seen.values()), [model.response_word(NOP, 0, RESYNC, 0, 0),
                                               model.response_word(COMMIT, 12, DONE, 0, 0)])

    def test_write_after_commit_misses_the_tiles(self):
        stimulus = Stimulus()
        cycle = stimulus.start()
        cycle = stimulus.write_bank(cycle, bits(BANK))
        stimulus.commit(cycle, tag=1)
        stimulus.write_bank(cycle + 1, bits(OTHER_BANK), tag=2)
        stimulus.full_rate(4, cycle + 130, [QUIET] * 4, window_start=1)
        for address in range(8):
            stimulus.read(cycle + 140 + address, address, tag=address)
        stimulus.extend(cycle + 160)
        block, outputs = run(stimulus)
        seen = responses(outputs)
        for address in range(8):
            source = OTHER_BANK if address < 4 else BANK
            word = bits(source) >> (32 * (address % 4)) & model.MASK32
            self.assertEqual(seen[cycle + 143 + address], model.response_word(READ, address, OK, address, word))
        self.assertEqual(block.periods[0].bank, model.compute_bank(bits(BANK)))


class Reset(unittest.TestCase):
    def traffic(self, reset_at=None):
        stimulus = Stimulus()
        cycle = stimulus.start()
        stimulus.write_bank(cycle, bits(BANK))
        stimulus.commit(cycle + 4)
        start = cycle + 4 + model.ARM_DELAY
        rng = np.random.default_rng(95)
        a = start + 300
        samples = channel.period_samples(BANK, rng, 5.0)[0]
        stimulus.full_rate(0, start, samples[:300])
        stimulus.full_rate(9, start, samples)
        for offset in (3, 2, 1, 0):
            stimulus.nop(a - offset, tag=offset)
        if reset_at is not None:
            release = stimulus.reset(a, 4)
            stimulus.pair(0, release + 2, QUIET, True)
            stimulus.nop(release + 2, tag=0x20)
            stimulus.full_rate(0, release + 3, [QUIET] * 120)
            stimulus.nop(release + 3, tag=0x21)
        stimulus.extend(start + 600)
        return stimulus, a

    def test_outputs_and_first_transfer(self):
        plain, a = self.traffic()
        stimulus, _ = self.traffic(reset_at=True)
        release = a + 4
        _, reference = run(plain, decode=True)
        block, outputs = run(stimulus, decode=True)
        # A NOP ends in each of cycles a - 3 to a, so a response and decisions are due in a to a + 3.
        quiet = a + RESET_OUTPUT_DELAY
        for cycle in range(a, quiet):
            self.assertEqual(outputs[cycle], reference[cycle])
            self.assertTrue(outputs[cycle].decision_valid and outputs[cycle].response_valid)
        self.assertTrue(reference[quiet].response_valid and reference[quiet].decision_valid)
        for cycle in range(quiet, release + 6):
            self.assertEqual(outputs[cycle], model.PinOutputs(), cycle)
        self.assertEqual(outputs[release + 6].response_data, model.response_word(NOP, 0, RESYNC, 0, 0))
        self.assertEqual([p.cycle for p in block.periods if p.cycle > a], [release + 3])
        self.assertFalse([cycle for cycle in decisions(outputs, 9) if cycle >= quiet])
        first = min(decisions(outputs, 0).keys() - set(range(quiet)))
        self.assertEqual(first, release + 3 + 2 * 48 + DECISION_DELAY)

    def test_release_inside_a_write(self):
        stimulus = Stimulus()
        cycle = stimulus.start()
        stimulus.beat(cycle, model.packet_header(WRITE, 1, 0), last=False)
        release = stimulus.reset(cycle + 1, 3)
        stimulus.beat(release + 3, model.packet_header(WRITE, 2, 0), last=True)
        stimulus.nop(release + 4, tag=3)
        stimulus.read(release + 5, 0, tag=4)
        stimulus.extend(release + 20)
        _, outputs = run(stimulus)
        seen = responses(outputs)
        self.assertEqual(seen[release + 6], model.response_word(NOP, 0, RESYNC, 0, 0))
        self.assertEqual(seen[release + 7], model.response_word(NOP, 3, OK, 0, 0))
        self.assertEqual(seen[release + 8], model.response_word(READ, 4, OK, 0, 0))

    def test_reset_clears_commit_and_count(self):
        stimulus = Stimulus()
        cycle = stimulus.start()
        stimulus.write_bank(cycle, bits(BANK))
        stimulus.commit(cycle + 4, tag=1)
        stimulus.read(cycle + 200, 8, tag=2)
        stimulus.commit(cycle + 201, tag=3)
        release = stimulus.reset(cycle + 220, 3)
        stimulus.nop(release + 3)
        for address in (0, 4, 8):
            stimulus.read(release + 7 + address, address, tag=address)
        stimulus.extend(release + 400)
        _, outputs = run(stimulus)
        seen = responses(outputs)
        self.assertEqual(seen[cycle + 203], model.response_word(READ, 2, OK, 8, 1 << 16))
        for address in (0, 4, 8):
            self.assertEqual(seen[release + 10 + address], model.response_word(READ, address, OK, address, 0))
        self.assertFalse([cycle for cycle, word in seen.items() if cycle > release and word >> 40 & 0xFF == DONE])


class ResetAroundDone(unittest.TestCase):
    """rst_n falls a few cycles ahead of a DONE, on idle lanes with the commit in cycle 1,000 and DONE due in
    cycle 1,135."""

    DUE = 1135

    def scenario(self, lead, packet_before=False):
        stimulus = Stimulus()
        first = stimulus.start()
        stimulus.write_bank(first, bits(BANK), tag=1)
        stimulus.commit(1000, tag=0x42)
        a = self.DUE - lead
        if packet_before:
            stimulus.nop(a - 1, tag=0x11)
        release = stimulus.reset(a, 3)
        stimulus.nop(release + 3)
        stimulus.read(release + 7, 8, tag=2)
        stimulus.read(release + 8, 4, tag=3)
        stimulus.extend(release + 20)
        block, outputs = run(stimulus)
        return a, release, block, outputs

    def dones(self, outputs):
        return [cycle for cycle, word in responses(outputs).items() if word >> 40 & 0xFF == DONE]

    def check_cleared(self, a, release, outputs):
        for cycle in range(a + RESET_OUTPUT_DELAY, release + 6):
            self.assertEqual(outputs[cycle], model.PinOutputs(), cycle)
        seen = responses(outputs)
        self.assertEqual(seen[release + 6], model.response_word(NOP, 0, RESYNC, 0, 0))
        self.assertEqual(seen[release + 10], model.response_word(READ, 2, OK, 8, 0))
        self.assertEqual(seen[release + 11], model.response_word(READ, 3, OK, 4, 0))

    def test_done_due_in_the_last_normal_cycles_is_sent(self):
        for lead in (1, 2):
            a, release, block, outputs = self.scenario(lead)
            self.assertEqual(self.dones(outputs), [self.DUE], lead)
            self.assertEqual(block.commits[0].done_cycle, a + lead)
            self.check_cleared(a, release, outputs)

    def test_done_due_three_cycles_into_reset_is_lost(self):
        a, release, block, outputs = self.scenario(3)
        self.assertEqual(self.dones(outputs), [])
        self.assertIsNone(block.commits[0].done_cycle)
        self.check_cleared(a, release, outputs)

    def test_packet_response_pushes_done_into_reset(self):
        # the NOP that ends in a - 1 is answered in a + 2, so DONE would take a + 3
        a, release, block, outputs = self.scenario(2, packet_before=True)
        self.assertEqual(responses(outputs)[a + 2], model.response_word(NOP, 0x11, OK, 0, 0))
        self.assertEqual(self.dones(outputs), [])
        self.check_cleared(a, release, outputs)


class ScanShift(unittest.TestCase):
    """A shift in mid-traffic with a commit in progress, then the shortest reset in functional mode."""

    def traffic(self, shifted):
        stimulus = Stimulus()
        cycle = stimulus.start()
        stimulus.write_bank(cycle, bits(BANK))
        stimulus.commit(cycle + 4, tag=1)
        start = cycle + 4 + model.ARM_DELAY
        rng = np.random.default_rng(96)
        stimulus.full_rate(0, start, channel.period_samples(BANK, rng, 5.0)[0][:200])
        stimulus.write_bank(start + 150, bits(OTHER_BANK))
        stimulus.commit(start + 196, tag=2)
        shift = start + 200
        stimulus.read(shift - 2, 8, tag=3)
        if shifted:
            stimulus.shift(shift, 100, rng)
        a = shift + 100
        release = stimulus.reset(a, 2)
        stimulus.nop(release + 3)
        for address in (0, 4, 8):
            stimulus.read(release + 7 + address, address, tag=address)
        stimulus.full_rate(0, release + 3, [QUIET] * 120)
        stimulus.extend(release + 300)
        return stimulus, shift, a, release

    def test_outputs_unknown_until_the_reset_clears_them(self):
        stimulus, shift, a, release = self.traffic(shifted=True)
        block, outputs = run(stimulus, decode=True)
        self.assertTrue(outputs[shift - 1].check and outputs[shift - 1].decision_valid)
        for cycle in range(shift, a + RESET_OUTPUT_DELAY):
            self.assertEqual(outputs[cycle].check, 0, cycle)
        for cycle in range(a + RESET_OUTPUT_DELAY, release + 6):
            self.assertEqual(outputs[cycle], model.PinOutputs(), cycle)
        seen = responses(outputs)
        self.assertEqual(seen[release + 6], model.response_word(NOP, 0, RESYNC, 0, 0))
        for address in (0, 4, 8):
            self.assertEqual(seen[release + 10 + address], model.response_word(READ, address, OK, address, 0))
        self.assertIsNone(block.commits[1].done_cycle)
        self.assertEqual([p.cycle for p in block.periods if p.cycle > shift], [release + 3])
        first = min(decisions(outputs, 0).keys() - set(range(a)))
        self.assertEqual(first, release + 3 + 2 * 48 + DECISION_DELAY)

    def test_no_trace_after_the_reset(self):
        stimulus, _, a, _ = self.traffic(shifted=True)
        plain, _, _, _ = self.traffic(shifted=False)
        _, outputs = run(stimulus, decode=True)
        _, reference = run(plain, decode=True)
        self.assertEqual(len(outputs), len(reference))
        for cycle in range(a + RESET_OUTPUT_DELAY, len(outputs)):
            self.assertEqual(outputs[cycle], reference[cycle], cycle)
        self.assertTrue(any(pins.decision_valid for pins in outputs[a + RESET_OUTPUT_DELAY:]))


if __name__ == "__main__":
    unittest.main()
