# ----------------------------------------------------------------------
# gf.py
# GF(2^10) arithmetic, p(x) = x^10 + x^3 + 1
# ----------------------------------------------------------------------
"""Field elements are ints 0..1023; bit k is the coefficient of alpha^k."""

SYMBOL_BITS = 10
FIELD_SIZE  = 1 << SYMBOL_BITS
ORDER       = FIELD_SIZE - 1          # multiplicative group order
FIELD_POLY  = 0x409
ALPHA       = 0x002

# ----------------------------------------------------------------------
# Log and antilog tables
# ----------------------------------------------------------------------

def _build_tables():
    exp = [0] * (2 * ORDER)
    log = [0] * FIELD_SIZE
    value = 1
    for power in range(ORDER):
        if power > 0 and value == 1:
            raise ValueError("field polynomial 0x%x is not primitive" % FIELD_POLY)
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & FIELD_SIZE:
            value ^= FIELD_POLY
    if value != 1:
        raise ValueError("field polynomial 0x%x is not primitive" % FIELD_POLY)
    for power in range(ORDER, 2 * ORDER):
        exp[power] = exp[power - ORDER]
    return exp, log


EXP, LOG = _build_tables()

# ----------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------

def add(a, b):
    return a ^ b


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    """Multiplicative inverse, with inv(0) = 0 as the decoder defines it."""
    if a == 0:
        return 0
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    return mul(a, inv(b))


def alpha_pow(power):
    return EXP[power % ORDER]


def power(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % ORDER]


def mul_bitwise(a, b):
    """Shift-and-add product, kept apart from the tables for cross-checks."""
    product = 0
    for bit in range(SYMBOL_BITS):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(2 * SYMBOL_BITS - 2, SYMBOL_BITS - 1, -1):
        if (product >> bit) & 1:
            product ^= FIELD_POLY << (bit - SYMBOL_BITS)
    return product

# ----------------------------------------------------------------------
# Polynomials, lowest degree first
# ----------------------------------------------------------------------

def poly_eval(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai == 0:
            continue
        for j, bj in enumerate(b):
            product[i + j] ^= mul(ai, bj)
    return product


def poly_scale(a, factor):
    return [mul(c, factor) for c in a]
