"""Test channel: DP-QPSK pairs through H0, a post-cursor H1 and noise, to signed 8-bit samples."""

import numpy as np


def matrices(coefficients):
    """H0 and H1 as complex 2x2 arrays from the 16 bank bytes."""
    values = np.asarray(coefficients, dtype=np.int64)
    parts = values[0::2] + 1j * values[1::2]
    return parts[:4].reshape(2, 2), parts[4:].reshape(2, 2)


def symbols(pairs):
    """(xX, xY) of each pair, bit value 1 standing for -1."""
    pairs = np.asarray(pairs, dtype=np.int64)
    level = lambda bit: 1 - 2 * ((pairs >> bit) & 1)
    return np.stack([level(3) + 1j * level(2), level(1) + 1j * level(0)], axis=-1)


def window_samples(coefficients, pairs, rng=None, sigma=0.0):
    """Samples of one window. Pair 0 sees the previous pair 0000, the window start state."""
    h0, h1 = matrices(coefficients)
    current = symbols(pairs)
    previous = symbols(np.concatenate([[0], np.asarray(pairs[:-1], dtype=np.int64)]))
    received = current @ h0.T + previous @ h1.T
    real = np.stack([received[:, 0].real, received[:, 0].imag, received[:, 1].real, received[:, 1].imag], axis=-1)
    if sigma > 0:
        real = real + rng.normal(0.0, sigma, real.shape)
    return [tuple(int(v) for v in row) for row in np.clip(np.rint(real), -128, 127)]


def random_pairs(rng, count):
    return [int(v) for v in rng.integers(0, 16, count)]


def period_samples(coefficients, rng, sigma=0.0, pairs=None):
    """Samples of a window period in pin order (A0, B0, A1, B1, ...) and the pairs sent."""
    if pairs is None:
        pairs = (random_pairs(rng, 272), random_pairs(rng, 272))
    windows = [window_samples(coefficients, window, rng, sigma) for window in pairs]
    order = [windows[index % 2][index // 2] for index in range(544)]
    return order, pairs
