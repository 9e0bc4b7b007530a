"""Largest pair numerator of the solver's determinant unit, by exhaustive search.

Mutant 16 of the top's draw reads the leading one of a numerator at bit 46 as bit 47, which matters
only for a numerator of 2^46 or more. A numerator is det + (g00 << 8) or det + (g11 << 8), with
det = g00 * g11 - re^2 - im^2, and g00, g11 at most 2^23, so 2^46 needs one diagonal entry of at
least 2^23 - 255 and the other of at least 2^23 - 256. Every component of the first port is then
-32768 or +-32767, and every component of the second within two codes of full scale. The search
takes all such estimates of one pair through the partition model's Gram arithmetic and fails if a
numerator reaches the limit.

    python3 tests/formal/det_numerator_bound.py [--limit N]
"""

import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))

import rae_part_model as pm  # noqa: E402

NEAR = [-32768, -32767, 32767]
WITHIN_TWO = [-32768, -32767, -32766, 32766, 32767]


def numerators(first, second):
    """The two numerators of pair 0 (branches 0 and 1) with ports 0 and 1 set, the rest zero."""
    h = [[(0, 0)] * pm.PORTS for _ in range(pm.BRANCHES)]
    h[0][0] = (first[0], first[1])
    h[1][0] = (first[2], first[3])
    h[0][1] = (second[0], second[1])
    h[1][1] = (second[2], second[3])
    gram = pm.gram(h)
    g00 = gram['pair_g00'][0]
    g11 = gram['pair_g11'][0]
    det = g00 * g11 - gram['pair_re'][0] ** 2 - gram['pair_im'][0] ** 2
    return det + (g00 << 8), det + (g11 << 8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--limit', type=lambda text: int(text, 0), default=1 << 46)
    limit = parser.parse_args().limit
    largest = 0
    count = 0
    for near, wide in itertools.product(itertools.product(NEAR, repeat=4),
                                        itertools.product(WITHIN_TWO, repeat=4)):
        # port 0 near full scale and port 1 within two codes, then the other way round
        for first, second in ((near, wide), (wide, near)):
            largest = max(largest, *numerators(first, second))
            count += 1
    print(f'{count} estimate pairs, largest numerator {largest} (2^46 - {(1 << 46) - largest})')
    if largest >= limit:
        print(f'FAIL: a numerator reaches {limit}')
        return 1
    print(f'PASS: every numerator is below {limit}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
