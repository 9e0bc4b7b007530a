"""Solver model against double precision (design review finding DR-5) and its float primitives.

Run with: python3 -m pytest -s model/test_solver.py
"""

import math
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rae_float as rf  # noqa: E402
import rae_solver_model as sm  # noqa: E402
import solver_schedule  # noqa: E402

# tolerances of the model against the exact SINR of the same Q8 Gram outputs
SINR_FLOOR_DB = -10.0
SINR_TOL_DB = 0.1
MI_TOL = 41          # per layer, in 1/256 bit: the largest step between neighbouring table entries
RECIP_TOL = 2.0 ** -22
RTL_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'rtl')


def gram(h, ports=4):
    """Q8 Gram outputs of one sample, h[b][p] = (I, Q), ports at or above `ports` masked to zero."""
    h = [[h[b][p] if p < ports else (0, 0) for p in range(4)] for b in range(4)]

    def entry(branches, i, j):
        re = sum(h[b][i][0] * h[b][j][0] + h[b][i][1] * h[b][j][1] for b in branches)
        im = sum(h[b][i][1] * h[b][j][0] - h[b][i][0] * h[b][j][1] for b in branches)
        return re >> 9, im >> 9

    every = range(4)
    return {
        'full_diag': [entry(every, k, k)[0] for k in range(4)],
        'full_re': [entry(every, i, j)[0] for i, j in sm.OFF_DIAG],
        'full_im': [entry(every, i, j)[1] for i, j in sm.OFF_DIAG],
        'pair_g00': [entry(p, 0, 0)[0] for p in sm.PAIRS],
        'pair_g11': [entry(p, 1, 1)[0] for p in sm.PAIRS],
        'pair_re': [entry(p, 1, 0)[0] for p in sm.PAIRS],
        'pair_im': [entry(p, 1, 0)[1] for p in sm.PAIRS],
    }


def exact_sinr(g):
    """The 28 layer SINRs of the same Q8 inputs in double precision."""
    a = np.eye(4, dtype=complex)
    for k in range(4):
        a[k, k] += g['full_diag'][k] / 256.0
    for o, (i, j) in enumerate(sm.OFF_DIAG):
        v = complex(g['full_re'][o], g['full_im'][o]) / 256.0
        a[i, j] += v
        a[j, i] += v.conjugate()
    sinr = []
    for q in range(6):
        g00 = g['pair_g00'][q] / 256.0
        g11 = g['pair_g11'][q] / 256.0
        det = (g['pair_g00'][q] * g['pair_g11'][q] - g['pair_re'][q] ** 2 - g['pair_im'][q] ** 2) / 65536.0
        sinr += [g00, (det + g00) / (1 + g11), (det + g11) / (1 + g00)]
    for rank in range(1, 5):
        inverse = np.linalg.inv(a[:rank, :rank])
        sinr += [1.0 / inverse[k, k].real - 1.0 for k in range(rank)]
    return sinr


def model_sinr(values):
    """The SINR that each code of the model was formed from."""
    sinr = []
    for q in range(6):
        sinr += [values['g00_%d' % q] / 256.0, rf.to_real(values['ps0_%d' % q]),
                 rf.to_real(values['ps1_%d' % q])]
    sinr.append(values['fd0'] / 256.0)
    for name in ['i02', 'a1_11', 'i03', 'i13', 'a2_22', 'i04', 'i14', 'i24', 'a3_33']:
        sinr.append(rf.to_real(values[name]) - 1.0)
    return sinr


def mi_entry(code):
    if code == 0:
        return 0
    if code == 129:
        return 2048
    i = code - 1
    e = i // 8 - 8
    k = i % 8
    return min(2048, math.floor(256 * math.log2(1 + (1 + (k + 0.5) / 8) * 2.0 ** e) + 0.5))


def code_of_real(x):
    return rf.code(rf.from_real(max(0.0, x)))


def db(x):
    return 10.0 * math.log10(x)


def random_port(rng, scale):
    return (int(np.clip(rng.normal(0, scale), -32768, 32767)), int(np.clip(rng.normal(0, scale), -32768, 32767)))


def channels(kind, rng):
    if kind == 'random':
        scale = 2.0 ** rng.uniform(6, 14)
        return [[random_port(rng, scale) for _ in range(4)] for _ in range(4)]
    if kind == 'correlated':
        # ports 0 and 1 see the same channel, g00 about 2^16 noise units
        h = [[random_port(rng, 2.0 ** rng.uniform(6, 13)) for _ in range(4)] for _ in range(4)]
        for b in range(4):
            angle = rng.uniform(0, 2 * math.pi)
            port = (int(32767 * math.cos(angle)), int(32767 * math.sin(angle)))
            h[b][0] = port
            h[b][1] = port
        return h
    if kind == 'correlated_near':
        # port 1 a slightly perturbed copy of port 0, strong
        h = [[random_port(rng, 2.0 ** rng.uniform(6, 13)) for _ in range(4)] for _ in range(4)]
        for b in range(4):
            base = random_port(rng, 20000)
            h[b][0] = base
            h[b][1] = (int(np.clip(base[0] + rng.normal(0, 300), -32768, 32767)),
                       int(np.clip(base[1] + rng.normal(0, 300), -32768, 32767)))
        return h
    if kind == 'rank_deficient':
        # every port a scaled copy of one branch vector, or only some branches live
        live = int(rng.integers(1, 4))
        scale = 2.0 ** rng.uniform(8, 14)
        h = [[(0, 0)] * 4 for _ in range(4)]
        for b in range(live):
            for p in range(4):
                h[b][p] = random_port(rng, scale)
        if rng.uniform() < 0.5:
            for b in range(4):
                h[b] = [h[b][0]] * 4
        return h
    if kind == 'zero':
        return [[(0, 0)] * 4 for _ in range(4)]
    if kind == 'full_scale':
        return [[(-32768, -32768)] * 4 for _ in range(4)]
    raise ValueError(kind)


KINDS = {'random': 400, 'correlated': 150, 'correlated_near': 150, 'rank_deficient': 150,
         'zero': 1, 'full_scale': 1}


def check_kind(kind, count, seed):
    rng = np.random.default_rng(seed)
    worst_db = (0.0, None)
    worst_mi = (0, None)
    worst_code = (0, None)
    for trial in range(count):
        h = channels(kind, rng)
        ports = 4 if kind != 'random' else int(rng.integers(1, 5))
        g = gram(h, ports)
        values = sm.evaluate(g)
        codes = [values[name] for name in sm.CODES]
        model = model_sinr(values)
        exact = exact_sinr(g)
        for layer in range(28):
            if exact[layer] > 10 ** (SINR_FLOOR_DB / 10) and model[layer] > 0:
                error = abs(db(model[layer]) - db(exact[layer]))
                if error > worst_db[0]:
                    worst_db = (error, (trial, layer, model[layer], exact[layer]))
            elif exact[layer] > 10 ** (SINR_FLOOR_DB / 10):
                worst_db = (math.inf, (trial, layer, model[layer], exact[layer]))
            reference = code_of_real(exact[layer])
            mi_error = abs(mi_entry(codes[layer]) - mi_entry(reference))
            if mi_error > worst_mi[0]:
                worst_mi = (mi_error, (trial, layer, codes[layer], reference))
            code_error = abs(codes[layer] - reference)
            if code_error > worst_code[0]:
                worst_code = (code_error, (trial, layer, codes[layer], reference))
    print('\n%-16s %4d samples: worst SINR error %.4f dB %s' % (kind, count, worst_db[0], worst_db[1]))
    print('%-16s worst MI error %d/256 bit %s, worst code step %d %s'
          % ('', worst_mi[0], worst_mi[1], worst_code[0], worst_code[1]))
    return worst_db[0], worst_mi[0], worst_code[0]


@pytest.mark.parametrize('kind', list(KINDS))
def test_against_double(kind):
    worst_db, worst_mi, worst_code = check_kind(kind, KINDS[kind], 17)
    assert worst_db <= SINR_TOL_DB
    assert worst_mi <= MI_TOL
    assert worst_code <= 1


def test_zero_and_full_scale_codes():
    zero = sm.solve(gram(channels('zero', None)))
    assert zero == [0] * 28
    g = gram(channels('full_scale', None))
    full = sm.solve(g)
    print('\nfull scale codes', full)
    # one channel on every port: rank 1 saturates, the other layers share it (SINR 1, 1/2, 1/3)
    assert full[0] == 129 and full[18] == 129
    for layer, exact in enumerate(exact_sinr(g)):
        assert abs(full[layer] - code_of_real(exact)) <= 1


def test_recip_accuracy():
    rng = random.Random(5)
    worst = 0.0
    mants = [1 << 23, (1 << 24) - 1] + [rng.randrange(1 << 23, 1 << 24) for _ in range(20000)]
    for mant in mants:
        x = (0, rng.randrange(-40, 40), mant)
        product = rf.to_real(rf.recip(x)) * rf.to_real(x)
        worst = max(worst, abs(product - 1.0))
    print('\nreciprocal worst relative error 2^%.2f' % math.log2(worst))
    assert worst < RECIP_TOL
    assert rf.recip(rf.ZERO) == rf.LARGEST
    assert rf.recip((1, 3, 1 << 23))[0] == 1


def test_primitives_truncate():
    rng = random.Random(9)
    for _ in range(20000):
        a = rf.from_real(rng.uniform(-1, 1) * 2.0 ** rng.randrange(-30, 30))
        b = rf.from_real(rng.uniform(-1, 1) * 2.0 ** rng.randrange(-30, 30))
        for result, exact in [(rf.fmul(a, b), rf.to_real(a) * rf.to_real(b)),
                              (rf.fadd(a, b), rf.to_real(a) + rf.to_real(b))]:
            # truncation never increases the magnitude by more than the alignment loss of the adder
            value = rf.to_real(result)
            assert abs(value) <= abs(exact) * (1 + 2.0 ** -22) + 2.0 ** -150
            assert abs(value - exact) <= abs(exact) * 2.0 ** -21 + 2.0 ** (max(a[1], b[1]) - 24)
            if result[2]:
                assert result[2] >> 23 == 1


def test_code_minus_one_matches_adder():
    rng = random.Random(3)
    one = rf.from_int(1, 0)
    for _ in range(20000):
        x = rf.from_real(2.0 ** rng.uniform(-2, 20))
        assert rf.code_minus_one(x) == rf.code(rf.fsub(x, one))


@pytest.mark.parametrize('frame', [11, 16])
def test_rtl_follows_schedule(frame):
    """Every operand selection and register transfer of the schedule appears in the RTL."""
    import io
    text = io.StringIO()
    solver_schedule.use(frame)
    try:
        solver_schedule.emit(text)
    finally:
        solver_schedule.use(11)
    with open(os.path.join(RTL_DIR, 'rae_solver_frame%d.sv' % frame)) as rtl:
        lines = {line.strip() for line in rtl}
    missing = [line.strip() for line in text.getvalue().splitlines()
               if line.strip() and not line.strip().startswith('//') and line.strip() not in lines]
    for line in missing[:10]:
        print('not in the RTL:', line)
    assert not missing
