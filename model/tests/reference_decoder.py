"""Plain four-state decoder with unbounded metrics, kept apart from the model's code."""


def component(pair, bit):
    return -1 if pair & (1 << bit) else 1


def polarizations(pair):
    return (complex(component(pair, 3), component(pair, 2)), complex(component(pair, 1), component(pair, 0)))


def matrices(coefficients):
    parts = [complex(coefficients[i], coefficients[i + 1]) for i in range(0, 16, 2)]
    return (parts[0], parts[1], parts[2], parts[3]), (parts[4], parts[5], parts[6], parts[7])


def distance(coefficients, sample, pair, previous):
    """|y - H0 x - H1 x'|^2, exact."""
    (a_xx, a_xy, a_yx, a_yy), (b_xx, b_xy, b_yx, b_yy) = matrices(coefficients)
    x_x, x_y = polarizations(pair)
    p_x, p_y = polarizations(previous)
    error_x = complex(sample[0], sample[1]) - a_xx * x_x - a_xy * x_y - b_xx * p_x - b_xy * p_y
    error_y = complex(sample[2], sample[3]) - a_yx * x_x - a_yy * x_y - b_yx * p_x - b_yy * p_y
    total = error_x.real ** 2 + error_x.imag ** 2 + error_y.real ** 2 + error_y.imag ** 2
    return int(round(total))


def decisions(coefficients, samples):
    """Decisions for pairs 16 to 239 of one window.

    Every path is kept whole, so the decision for pair n - 32 at step n is read straight from the
    best state's path.
    """
    metric = [0, 0, 0, 0]
    paths = [[], [], [], []]
    result = []
    for step, sample in enumerate(samples):
        new_metric = []
        new_paths = []
        for next_state in range(4):
            candidates = []
            for state in range(4):
                newest = paths[state][-1] if paths[state] else 0
                previous = (state & 2) << 2 | (newest & 4) | (state & 1) << 1 | (newest & 1)
                for branch in range(4):
                    pair = (next_state & 2) << 2 | (branch & 2) << 1 | (next_state & 1) << 1 | (branch & 1)
                    total = metric[state] + min(distance(coefficients, sample, pair, previous), 4095)
                    candidates.append((total, 4 * state + branch, state, pair))
            total, _, state, pair = min(candidates)
            new_metric.append(total)
            new_paths.append(paths[state] + [pair])
        metric = new_metric
        paths = new_paths
        best = min(range(4), key=lambda state: (metric[state], state))
        if step >= 48:
            result.append(paths[best][step - 32])
    return result
