"""Writes tests/cases/solver/vectors.txt, the stimulus and expected codes of the solver unit bench.

One line per sample: walk flag (1 starts a new walk after a gap, 0 follows the previous sample at
exactly CYCLES), gap in cycles, then the input ports and the expected out_code, all in hex.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rae_solver_model as sm  # noqa: E402
import test_solver as ts  # noqa: E402

SEED = 2024


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def raw_gram(rng):
    """Gram outputs anywhere in their ranges, not necessarily from a channel."""
    def pick(low, high):
        edge = rng.uniform()
        if edge < 0.1:
            return low
        if edge < 0.2:
            return high
        return int(rng.integers(low, high + 1) >> int(rng.integers(0, 20)))
    return {
        'full_diag': [pick(0, 1 << 24) for _ in range(4)],
        'full_re': [pick(-(1 << 24), 1 << 24) for _ in range(6)],
        'full_im': [pick(-(1 << 24), 1 << 24) for _ in range(6)],
        'pair_g00': [pick(0, 1 << 23) for _ in range(6)],
        'pair_g11': [pick(0, 1 << 23) for _ in range(6)],
        'pair_re': [pick(-(1 << 23), 1 << 23) for _ in range(6)],
        'pair_im': [pick(-(1 << 23), 1 << 23) for _ in range(6)],
    }


def samples(rng):
    kinds = ['random'] * 6 + ['correlated', 'correlated_near', 'rank_deficient', 'raw']
    out = [ts.gram(ts.channels('zero', rng)), ts.gram(ts.channels('full_scale', rng))]
    for _ in range(400):
        kind = kinds[int(rng.integers(0, len(kinds)))]
        if kind == 'raw':
            out.append(raw_gram(rng))
        else:
            ports = int(rng.integers(1, 5)) if kind == 'random' else 4
            out.append(ts.gram(ts.channels(kind, rng), ports))
    return out


def main():
    rng = np.random.default_rng(SEED)
    grams = samples(rng)
    walks = [1, 2, 40, 1, 120, 3, 200, 35]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = os.path.join(root, 'tests', 'cases', 'solver')
    os.makedirs(folder, exist_ok=True)
    lines = []
    index = 0
    for length in walks:
        for position in range(length):
            if index >= len(grams):
                break
            g = grams[index]
            index += 1
            first = 1 if position == 0 else 0
            gap = int(rng.integers(200, 320)) if first else 0
            codes = sm.solve(g)
            fields = [
                pack(g['full_diag'], 25), pack(g['full_re'], 26), pack(g['full_im'], 26),
                pack(g['pair_g00'], 24), pack(g['pair_g11'], 24), pack(g['pair_re'], 25),
                pack(g['pair_im'], 25), pack(codes, 8),
            ]
            lines.append('%d %d %s\n' % (first, gap, ' '.join('%x' % f for f in fields)))
    with open(os.path.join(folder, 'vectors.txt'), 'w') as out:
        out.write(''.join(lines))
    print('%d samples in %d walks' % (len(lines), len(walks)))


if __name__ == '__main__':
    main()
