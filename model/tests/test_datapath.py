"""Metric split, energy unit and bank layout."""

import itertools
import unittest

import numpy as np

import mlse_model as model
from . import reference_decoder as reference


def random_coefficients(rng):
    return [int(v) for v in rng.integers(-128, 128, 16)]


def random_sample(rng):
    return tuple(int(v) for v in rng.integers(-128, 128, 4))


def tile_bank(coefficients):
    return model.TileBank(model.compute_bank(model.coefficient_bits(coefficients)))


def real_image(coefficients, pair):
    """H0 x as (XI, XQ, YI, YQ), from complex arithmetic."""
    (a_xx, a_xy, a_yx, a_yy), _ = reference.matrices(coefficients)
    x_x, x_y = reference.polarizations(pair)
    y_x = a_xx * x_x + a_xy * x_y
    y_y = a_yx * x_x + a_yy * x_y
    return (y_x.real, y_x.imag, y_y.real, y_y.imag)


def swap_matrices(coefficients):
    return coefficients[8:] + coefficients[:8]


class MetricSplit(unittest.TestCase):
    def test_worked_example(self):
        coefficients = [64, 0, 0, 0, 0, 0, 64, 0, 32, 0, 0, 0, 0, 0, 0, 0]
        bank = tile_bank(coefficients)
        sample = (96, 96, 64, 64)
        current, previous = bank.terms(sample)
        self.assertEqual(model.dot(sample, sample), 26624)
        self.assertEqual(current[0], 2048)
        self.assertEqual(previous[0], -10240)
        self.assertEqual(bank.cross[0][0], 8192)
        self.assertEqual(current[0] + previous[0] + bank.cross[0][0], 0)
        self.assertEqual(reference.distance(coefficients, sample, 0, 0), 0)

    def test_split_equals_direct_distance(self):
        rng = np.random.default_rng(11)
        banks = [random_coefficients(rng) for _ in range(24)]
        banks.append([-128] * 16)
        banks.append([127, -128] * 8)
        for coefficients in banks:
            bank = tile_bank(coefficients)
            for _ in range(3):
                sample = random_sample(rng)
                current, previous = bank.terms(sample)
                for x in range(16):
                    for x_previous in range(16):
                        direct = reference.distance(coefficients, sample, x, x_previous)
                        split = current[x] + previous[x_previous] + bank.cross[x][x_previous]
                        self.assertEqual(split, direct, (coefficients, sample, x, x_previous))
                        self.assertEqual(bank.transition_metric(sample, x, x_previous), min(direct, 4095))

    def test_term_ranges(self):
        rng = np.random.default_rng(12)
        banks = [random_coefficients(rng) for _ in range(20)] + [[-128] * 16, [127] * 16, [-128, 127] * 8]
        samples = [random_sample(rng) for _ in range(4)] + [(-128,) * 4, (127,) * 4, (0,) * 4]
        for coefficients in banks:
            bank = tile_bank(coefficients)
            for sample in samples:
                current, previous = bank.terms(sample)
                self.assertLessEqual(model.dot(sample, sample), 65536)
                for x in range(16):
                    self.assertTrue(0 <= current[x] < 1 << 20)
                    self.assertTrue(-65536 <= previous[x] < 1 << 20)
                    for x_previous in range(16):
                        self.assertTrue(-524288 <= bank.cross[x][x_previous] // 2 <= 524288)
                        self.assertTrue(0 <= current[x] + previous[x_previous] + bank.cross[x][x_previous] < 1 << 22)


class EnergyUnit(unittest.TestCase):
    def test_expanded_terms_equal_direct(self):
        rng = np.random.default_rng(13)
        banks = [random_coefficients(rng) for _ in range(30)] + [[-128] * 16, [127, -128] * 8]
        for coefficients in banks:
            bank = tile_bank(coefficients)
            for x in range(16):
                current = real_image(coefficients, x)
                self.assertEqual(bank.energy0[x], round(sum(v * v for v in current)))
                after = real_image(swap_matrices(coefficients), x)
                self.assertEqual(bank.energy1[x], round(sum(v * v for v in after)))
                for x_previous in range(16):
                    before = real_image(swap_matrices(coefficients), x_previous)
                    cross = 2 * round(sum(a * b for a, b in zip(current, before)))
                    self.assertEqual(bank.cross[x][x_previous], cross, (coefficients, x, x_previous))

    def test_extreme_bank_fits_fields(self):
        e0, e1, xd = model.energy_terms([-128] * 16)
        self.assertEqual(e0[0], 524288)
        self.assertEqual(max(e0 + e1), 524288)
        self.assertEqual(max(abs(v) for v in xd), 524288)
        word = model.pack_bank([-128] * 16, e0, e1, xd)
        self.assertEqual(model.unpack_bank(word), ([-128] * 16, e0, e1, xd))
        with self.assertRaises(ValueError):
            model.pack_bank([0] * 16, [1 << 20, 0, 0, 0], [0] * 4, [0] * 32)
        with self.assertRaises(ValueError):
            model.pack_bank([0] * 16, [0] * 4, [0] * 4, [1 << 20] + [0] * 31)

    def test_bit_19_only_in_energies_of_k_0(self):
        # Each energy is a convex quadratic of the coefficients, so its largest value lies at a corner of
        # the coefficient box. Both polarizations of both matrices take the same four corner bytes here.
        largest = [0] * 4
        for corner in itertools.product((-128, 127), repeat=4):
            e0, e1, _ = model.energy_terms(list(corner) * 4)
            self.assertEqual(e0, e1)
            largest = [max(a, b) for a, b in zip(largest, e0)]
        self.assertEqual(largest, [524288, 522244, 520200, 522244])
        self.assertTrue(all(value < 1 << 19 for value in largest[1:]))


class BankLayout(unittest.TestCase):
    def test_field_positions(self):
        coefficients = list(range(-8, 8))
        e0 = [1, 2, 3, 4]
        e1 = [5, 6, 7, (1 << 20) - 1]
        xd = [-1] + list(range(1, 32))
        word = model.pack_bank(coefficients, e0, e1, xd)
        self.assertLess(word, 1 << 960)
        self.assertEqual(word & 0xFF, 0xF8)
        self.assertEqual(word >> 120 & 0xFF, 7)
        self.assertEqual(word >> 128 & 0xFFFFF, 1)
        self.assertEqual(word >> 188 & 0xFFFFF, 4)
        self.assertEqual(word >> 208 & 0xFFFFF, 5)
        self.assertEqual(word >> 268 & 0xFFFFF, (1 << 20) - 1)
        self.assertEqual(word >> 288 & 0x1FFFFF, 0x1FFFFF)
        self.assertEqual(word >> (288 + 21 * 31) & 0x1FFFFF, 31)
        beats = model.bank_beats(word)
        self.assertEqual(len(beats), 15)
        self.assertEqual(sum(beat << (64 * i) for i, beat in enumerate(beats)), word)

    def test_coefficient_words(self):
        coefficients = [1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 7, -7, 8, -8]
        bits = model.coefficient_bits(coefficients)
        self.assertEqual(bits & 0xFFFF, 0xFF01)
        self.assertEqual(model.coefficient_bytes(bits), coefficients)


if __name__ == "__main__":
    unittest.main()
