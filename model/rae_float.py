"""Floating-point primitives of the solver, bit-exact with the RTL.

A number is a tuple (sign, exp, mant) with value (-1)^sign * mant * 2^(exp - 23). A nonzero number has
mant[23] set, zero is (0, 0, 0). Every operation truncates its result toward zero. An exponent above
127 saturates to the largest magnitude and one below -128 flushes to zero.
"""

MANT_BITS = 24
EXP_MIN = -128
EXP_MAX = 127
ZERO = (0, 0, 0)
LARGEST = (0, EXP_MAX, (1 << MANT_BITS) - 1)

# guard bits kept below the aligned mantissa in the adder
ADD_GUARD = 3

# reciprocal seed: 32 linear segments over [1, 2), 10 bits of position in a segment
SEED_INDEX_BITS = 5
SEED_POS_BITS = 10


def make(sign, exp, mant):
    if mant == 0 or exp < EXP_MIN:
        return ZERO
    if exp > EXP_MAX:
        return (sign, EXP_MAX, (1 << MANT_BITS) - 1)
    return (sign, exp, mant)


def normalise(sign, magnitude, exp_of_bit0):
    """Float of sign * magnitude * 2^exp_of_bit0, truncated to 24 bits."""
    if magnitude == 0:
        return ZERO
    top = magnitude.bit_length() - 1
    if top >= 23:
        mant = magnitude >> (top - 23)
    else:
        mant = magnitude << (23 - top)
    return make(sign, exp_of_bit0 + top, mant)


def from_int(value, frac_bits):
    """Fixed-point value (an integer with frac_bits fractional bits) to float."""
    return normalise(1 if value < 0 else 0, abs(value), -frac_bits)


def neg(a):
    if a[2] == 0:
        return ZERO
    return (a[0] ^ 1, a[1], a[2])


def fmul(a, b):
    if a[2] == 0 or b[2] == 0:
        return ZERO
    product = a[2] * b[2]
    exp = a[1] + b[1]
    if product >> 47:
        return make(a[0] ^ b[0], exp + 1, product >> 24)
    return make(a[0] ^ b[0], exp, product >> 23)


def fadd(a, b):
    """a + b. The operand with the smaller exponent is shifted right and cut below the guard bits."""
    if a[2] == 0:
        return b
    if b[2] == 0:
        return a
    if b[1] > a[1]:
        a, b = b, a
    shift = a[1] - b[1]
    big = a[2] << ADD_GUARD
    small = (b[2] << ADD_GUARD) >> shift
    total = (-big if a[0] else big) + (-small if b[0] else small)
    if total == 0:
        return ZERO
    return normalise(1 if total < 0 else 0, abs(total), a[1] - 23 - ADD_GUARD)


def fsub(a, b):
    return fadd(a, neg(b))


def _seed_table():
    # Each segment [fa, fa + h) gets the minimax line through 1/f for the product f * y0, so that the
    # error of f * y0 - 1 swings between -delta and +delta (delta = beta * h^2 / 8, about 2^-13).
    h = 1.0 / (1 << SEED_INDEX_BITS)
    base = []
    slope = []
    for index in range(1 << SEED_INDEX_BITS):
        fa = 1.0 + index * h
        beta = 1.0 / (fa * (fa + h) + h * h / 8.0)
        alpha = beta * (fa + h)
        base.append(int(round(alpha * (1 << 16))))
        slope.append(int(round(beta * h * (1 << 16))))
    return base, slope


SEED_BASE, SEED_SLOPE = _seed_table()


def recip_seed(mant):
    index = (mant >> (23 - SEED_INDEX_BITS)) & ((1 << SEED_INDEX_BITS) - 1)
    pos = (mant >> (23 - SEED_INDEX_BITS - SEED_POS_BITS)) & ((1 << SEED_POS_BITS) - 1)
    return SEED_BASE[index] - ((SEED_SLOPE[index] * pos) >> SEED_POS_BITS)


def recip(a):
    """1 / a: seed y0 from the table (1/f in units of 2^-16), one Newton step y0 + y0 * (1 - f * y0)."""
    if a[2] == 0:
        return LARGEST
    seed = recip_seed(a[2])
    error = ((1 << 39) - a[2] * seed) >> 12
    refined = (seed << 9) + ((seed * error) >> 18)
    # refined is about 2^25 / f, so 1 / a = refined * 2^(-e - 25)
    return normalise(a[0], refined, -a[1] - 25)


def code(a):
    """SINR code of a float, negative values clamped to zero."""
    if a[0] or a[2] == 0 or a[1] < -8:
        return 0
    if a[1] >= 8:
        return 129
    return 1 + 8 * (a[1] + 8) + ((a[2] >> 20) & 7)


def code_minus_one(a):
    """SINR code of a - 1. The difference is exact for a >= 1, and a < 1 gives code 0."""
    if a[0] or a[2] == 0 or a[1] < 0:
        return 0
    if a[1] > 23:
        return 129
    return code(normalise(0, a[2] - (1 << (23 - a[1])), a[1] - 23))


def int_code(value, frac_bits):
    """SINR code of a non-negative fixed-point value."""
    return code(from_int(value, frac_bits))


def to_real(a):
    return (-1.0 if a[0] else 1.0) * a[2] * 2.0 ** (a[1] - 23)


def from_real(x):
    """Float nearest below |x| in magnitude, for tests only."""
    if x == 0.0:
        return ZERO
    import math
    frac, exp = math.frexp(abs(x))
    return make(1 if x < 0 else 0, exp - 1, int(frac * (1 << 24)))
