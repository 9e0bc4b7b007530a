"""Reference model of the partition around the solver: Gram sums, MI table, hypothesis values and
accumulated sums, bit-exact with the RTL."""

import math

try:
    from . import rae_solver_model
except ImportError:
    import rae_solver_model

BRANCHES = 4
PORTS = 4
PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
OFF_DIAGONAL = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]
GRAM_SHIFT = 9
SUM_MAX = (1 << 24) - 1
MI_MAX = 2048
CODES = 130


def mask_ports(h, ports):
    """Zero the ports at or above the configured port count."""
    return [[h[b][p] if p < ports else (0, 0) for p in range(PORTS)] for b in range(BRANCHES)]


def _entry(h, branches, i, j):
    """Exact sum of h(b,i) * conj(h(b,j)) over the given branches, as (real, imaginary)."""
    real = 0
    imag = 0
    for b in branches:
        ii, qi = h[b][i]
        ij, qj = h[b][j]
        real += ii * ij + qi * qj
        imag += qi * ij - ii * qj
    return real, imag


def gram(h):
    """Gram outputs of one sample in Q8 (sums shifted right by 9, rounding toward minus infinity).

    h[b][p] is the (I, Q) pair of branch b and port p, masked ports already zero. Signed fields
    are returned as signed Python ints.
    """
    everything = range(BRANCHES)
    result = {
        'full_diag': [_entry(h, everything, k, k)[0] >> GRAM_SHIFT for k in range(PORTS)],
        'full_re': [],
        'full_im': [],
        'pair_g00': [],
        'pair_g11': [],
        'pair_re': [],
        'pair_im': [],
    }
    for i, j in OFF_DIAGONAL:
        real, imag = _entry(h, everything, i, j)
        result['full_re'].append(real >> GRAM_SHIFT)
        result['full_im'].append(imag >> GRAM_SHIFT)
    for pair in PAIRS:
        result['pair_g00'].append(_entry(h, pair, 0, 0)[0] >> GRAM_SHIFT)
        result['pair_g11'].append(_entry(h, pair, 1, 1)[0] >> GRAM_SHIFT)
        real, imag = _entry(h, pair, 1, 0)
        result['pair_re'].append(real >> GRAM_SHIFT)
        result['pair_im'].append(imag >> GRAM_SHIFT)
    return result


def mi_table():
    """MI of each SINR code in bits with 8 fractional bits, at the middle of the code's interval."""
    table = [0]
    for i in range(128):
        exponent = i // 8 - 8
        step = i % 8
        sinr = (1 + (step + 0.5) / 8) * 2.0 ** exponent
        table.append(min(MI_MAX, math.floor(256 * math.log2(1 + sinr) + 0.5)))
    table.append(MI_MAX)
    return table


def hypothesis_layers(hypothesis):
    """Layers (0 to 27) whose MI values make up the hypothesis."""
    if hypothesis < 12:
        pair = hypothesis // 2
        return [3 * pair] if hypothesis % 2 == 0 else [3 * pair + 1, 3 * pair + 2]
    rank = hypothesis - 11
    first = 18 + rank * (rank - 1) // 2
    return list(range(first, first + rank))


def hyp_values(codes):
    """Hypothesis values of one sample from its 28 layer codes."""
    table = mi_table()
    return [sum(table[codes[layer]] for layer in hypothesis_layers(h)) for h in range(16)]


def accumulate(totals, values):
    """One saturating add of a sample's hypothesis values into the 24-bit sums."""
    return [min(SUM_MAX, total + value) for total, value in zip(totals, values)]


def partition_sums(samples, ports):
    """The 16 sums of a walk over the samples (each an h as for gram(), before port masking)."""
    totals = [0] * 16
    for h in samples:
        codes = rae_solver_model.solve(gram(mask_ports(h, ports)))
        totals = accumulate(totals, hyp_values(codes))
    return totals


def estimate_word(h, port):
    """128-bit estimate word of one port: branch b in bits 32b+31:32b, I above Q."""
    word = 0
    for b in range(BRANCHES):
        i, q = h[b][port]
        word |= ((i & 0xFFFF) << 16 | (q & 0xFFFF)) << (32 * b)
    return word
