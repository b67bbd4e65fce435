"""Trellis rules and decisions against the plain decoder and the sent pairs."""

import unittest

import numpy as np

import channel
import mlse_model as model
from . import reference_decoder as reference

# H0 dominant, small crosstalk and post-cursor
CHANNELS = [
    [40, 2, 6, -3, -5, 4, 38, -2, 10, -6, 2, 1, 1, -3, 9, 5],
    [36, -8, -4, 5, 7, 2, 41, 6, -12, 4, 3, -2, -1, 2, 8, -9],
    [44, 0, 0, 0, 0, 0, 44, 0, 0, 14, 0, 0, 0, 0, 14, 0],
]
# post-cursor as strong as the cursor on one column, so H0 x + H1 x' repeats (R11)
AMBIGUOUS = [40, 0, 0, 0, 0, 0, 40, 0, 20, 0, 0, 0, 0, 0, 0, 40]
STRONG = [40, 6, -5, 3, 4, -6, 38, 2, 28, -18, 6, 4, -5, 3, 24, 20]


def tile_bank(coefficients):
    return model.TileBank(model.compute_bank(model.coefficient_bits(coefficients)))


def windows(coefficients, seed, count, sigma):
    rng = np.random.default_rng(seed)
    result = []
    for _ in range(count):
        pairs = channel.random_pairs(rng, model.WINDOW_PAIRS)
        result.append((pairs, channel.window_samples(coefficients, pairs, rng, sigma)))
    return result


class AgainstReference(unittest.TestCase):
    def check(self, coefficients, seed, count, sigma, sent):
        bank = tile_bank(coefficients)
        for pairs, samples in windows(coefficients, seed, count, sigma):
            decisions = model.decode_window(bank, samples)
            self.assertEqual(len(decisions), 224)
            self.assertEqual(decisions, reference.decisions(coefficients, samples))
            if sent:
                self.assertEqual(decisions, pairs[16:240])

    def test_noiseless_equals_reference_and_sent(self):
        for index, coefficients in enumerate(CHANNELS + [STRONG]):
            self.check(coefficients, 20 + index, 2, 0.0, sent=True)

    def test_high_snr_equals_reference(self):
        for index, coefficients in enumerate(CHANNELS + [STRONG]):
            self.check(coefficients, 30 + index, 2, 2.0, sent=False)

    def test_corner_banks_equal_reference(self):
        rng = np.random.default_rng(40)
        noise = [tuple(int(v) for v in rng.integers(-128, 128, 4)) for _ in range(272)]
        cases = [
            ([0] * 16, noise),
            ([-128] * 16, noise),
            (AMBIGUOUS, windows(AMBIGUOUS, 41, 1, 0.0)[0][1]),
        ]
        for coefficients, samples in cases:
            self.assertEqual(model.decode_window(tile_bank(coefficients), samples),
                             reference.decisions(coefficients, samples))


class ModuloPathMetrics(unittest.TestCase):
    def test_14_bits_equal_unbounded(self):
        cases = [(coefficients, 50 + index, 0.0) for index, coefficients in enumerate(CHANNELS)]
        cases += [(STRONG, 55, 0.0), (STRONG, 56, 6.0), (CHANNELS[0], 57, 12.0), (AMBIGUOUS, 58, 0.0)]
        for coefficients, seed, sigma in cases:
            bank = tile_bank(coefficients)
            for _, samples in windows(coefficients, seed, 3, sigma):
                exact = model.WindowDecoder()
                modulo = model.WindowDecoder(model.PM_BITS)
                for sample in samples:
                    self.assertEqual(modulo.step(bank, sample), exact.step(bank, sample))
                    self.assertEqual(modulo.choices, exact.choices)
                    self.assertEqual(modulo.best_state, exact.best_state)
                    self.assertEqual(modulo.path_metrics, [v % (1 << model.PM_BITS) for v in exact.path_metrics])

    def test_12_bits_fail_on_noiseless_data(self):
        coefficients = CHANNELS[0]
        bank = tile_bank(coefficients)
        wrong = {12: 0, 14: 0}
        total = 0
        for pairs, samples in windows(coefficients, 60, 3, 0.0):
            total += 224
            for width in wrong:
                decisions = model.decode_window(bank, samples, width)
                wrong[width] += sum(a != b for a, b in zip(decisions, pairs[16:240]))
        self.assertEqual(wrong[14], 0)
        self.assertGreater(wrong[12], total // 2)

    def test_saturated_branch_against_exact_match(self):
        # At the window start predecessor 0 sees only saturated metrics and predecessor 1 an exact match.
        bank = tile_bank(AMBIGUOUS)
        next_state = 2
        pair = model.branch_pair(next_state, 1)
        sample = channel.window_samples(AMBIGUOUS, [0b0010, pair])[1]
        metrics = model.WindowDecoder().transition_metrics(bank, sample)
        least = [min(metrics[p][model.branch_pair(next_state, b)] for b in range(4)) for p in range(4)]
        self.assertEqual(least[:2], [4095, 0])
        for width, predecessor in ((None, 1), (14, 1), (12, 0)):
            decoder = model.WindowDecoder(width)
            decoder.step(bank, sample)
            self.assertEqual(decoder.choices[next_state][0], predecessor, width)


class TrellisRules(unittest.TestCase):
    def test_tie_goes_to_lowest_candidate(self):
        # Equal minima at (predecessor 1, branch 0) and (predecessor 0, branch 1): candidate 1 wins over 4.
        bank = tile_bank(AMBIGUOUS)
        next_state = 3
        pair = model.branch_pair(next_state, 0)
        sample = channel.window_samples(AMBIGUOUS, [0b0010, pair])[1]
        for width in (None, 14):
            decoder = model.WindowDecoder(width)
            metrics = decoder.transition_metrics(bank, sample)
            self.assertEqual(metrics[1][model.branch_pair(next_state, 0)], 0)
            self.assertEqual(metrics[0][model.branch_pair(next_state, 1)], 0)
            self.assertEqual(metrics[0][model.branch_pair(next_state, 0)], 4095)
            decoder.step(bank, sample)
            self.assertEqual(decoder.choices[next_state], (0, 1))
            self.assertEqual(decoder.survivors[next_state][-1], model.branch_pair(next_state, 1))

    def test_equal_metrics_pick_candidate_zero_and_state_zero(self):
        bank = tile_bank([0] * 16)
        for width in (None, 14):
            decoder = model.WindowDecoder(width)
            decoder.path_metrics = [5, 3, 3, 7]
            decoder.step(bank, (10, -20, 30, -40))
            self.assertEqual(decoder.choices, [(1, 0)] * 4)
            self.assertEqual(decoder.best_state, 0)

    def test_best_state_is_lowest_of_least_metric(self):
        metrics = [[100] * 16 for _ in range(4)]
        for state in range(4):
            metrics[0][model.branch_pair(state, 0)] = (40, 30, 10, 10)[state]
        for width in (None, 14):
            decoder = model.WindowDecoder(width)
            select = decoder._select_exact if width is None else decoder._select_modulo
            path_metrics, choices, best_state = select(metrics)
            self.assertEqual(best_state, 2)
            self.assertEqual(choices, [(0, 0)] * 4)

    def test_decision_leaves_best_state(self):
        # Next state 2 is best and takes its survivor from predecessor 3, next state 0 from predecessor 0.
        metrics = [[4095] * 16 for _ in range(4)]
        metrics[0][model.branch_pair(0, 0)] = 50
        metrics[3][model.branch_pair(2, 1)] = 10
        for state in (1, 3):
            metrics[1][model.branch_pair(state, 2)] = 60
        for width in (None, 14):
            decoder = model.WindowDecoder(width)
            decoder.transition_metrics = lambda bank, sample: metrics
            decoder.survivors = [[state << 2 | index & 3 for index in range(32)] for state in range(4)]
            decoder.step_index = 48
            decision = decoder.step(None, None)
            self.assertEqual(decoder.best_state, 2)
            self.assertEqual(decoder.choices[2], (3, 1))
            self.assertEqual(decoder.choices[0], (0, 0))
            self.assertEqual(decision, 0b1100)
            self.assertEqual(decoder.survivors[2], [3 << 2 | index & 3 for index in range(1, 32)] + [0b1001])

    def test_window_start_state(self):
        bank = tile_bank(STRONG)
        rng = np.random.default_rng(70)
        decoder = model.WindowDecoder()
        self.assertEqual(decoder.path_metrics, [0] * 4)
        self.assertEqual(decoder.survivors, [[0] * 32] * 4)
        for step in range(6):
            sample = tuple(int(v) for v in rng.integers(-100, 100, 4))
            newest = [survivor[-1] for survivor in decoder.survivors]
            metrics = decoder.transition_metrics(bank, sample)
            for state in range(4):
                quadrature = 0 if step == 0 else newest[state] & 0b0101
                previous = (state & 2) << 2 | (state & 1) << 1 | quadrature
                for x in range(16):
                    expected = min(reference.distance(STRONG, sample, x, previous), 4095)
                    self.assertEqual(metrics[state][x], expected, (step, state, x))
            decoder.step(bank, sample)

    def test_survivor_depth_and_decision_steps(self):
        coefficients = CHANNELS[1]
        bank = tile_bank(coefficients)
        pairs, samples = windows(coefficients, 80, 1, 0.0)[0]
        decoder = model.WindowDecoder()
        for step, sample in enumerate(samples):
            decision = decoder.step(bank, sample)
            self.assertTrue(all(len(survivor) == 32 for survivor in decoder.survivors))
            if step < 48:
                self.assertIsNone(decision)
            else:
                self.assertEqual(decision, pairs[step - 32], step)
            self.assertEqual(decoder.survivors[decoder.best_state], pairs[max(0, step - 31):step + 1][-32:]
                             if step >= 31 else [0] * (31 - step) + pairs[:step + 1])


if __name__ == "__main__":
    unittest.main()
