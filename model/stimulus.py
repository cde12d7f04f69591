# ----------------------------------------------------------------------
# stimulus.py
# Seeded random source and error patterns
# ----------------------------------------------------------------------
"""A fixed splitmix64 source, so vectors repeat on every Python version."""

from . import gf, rs

MASK64 = (1 << 64) - 1


class Random:
    def __init__(self, seed):
        self.state = seed & MASK64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, bound):
        """Uniform in 0..bound-1, by rejection."""
        limit = (1 << 64) - (1 << 64) % bound
        while True:
            value = self.next64()
            if value < limit:
                return value % bound

    def symbol(self):
        return self.below(gf.FIELD_SIZE)

    def nonzero(self):
        return 1 + self.below(gf.ORDER)

    def sample(self, population, count):
        """`count` distinct items of `population`, partial Fisher-Yates."""
        pool = list(population)
        for i in range(count):
            j = i + self.below(len(pool) - i)
            pool[i], pool[j] = pool[j], pool[i]
        return pool[:count]

# ----------------------------------------------------------------------
# Codewords and error patterns
# ----------------------------------------------------------------------

def random_data(rng):
    return [rng.symbol() for _ in range(rs.DATA_SYMBOLS)]


def random_codeword(rng):
    return rs.encode(random_data(rng))


def random_errors(rng, count, indices=range(rs.CODE_SYMBOLS)):
    """{transmission index: nonzero value} at `count` distinct indices."""
    return {index: rng.nonzero() for index in rng.sample(indices, count)}


def burst_errors(rng, start, length):
    return {index: rng.nonzero() for index in range(start, start + length)}


def apply_errors(codeword, errors):
    received = list(codeword)
    for index, value in errors.items():
        received[index] ^= value
    return received


def errors_by_power(errors):
    return {rs.position(index): value for index, value in errors.items()}


def gx_pattern(shift, scale=1):
    """scale * x^shift * g(x)/(x+1) as {transmission index: value}.

    Zero at alpha^1..alpha^13 and nonzero at alpha^0; shift >= 14 keeps
    all 14 terms in the data symbols.
    """
    quotient = [1]
    for i in range(1, rs.PARITY_SYMBOLS):
        quotient = gf.poly_mul(quotient, [gf.alpha_pow(i), 1])
    return {rs.index_of(shift + k): gf.mul(scale, coefficient)
            for k, coefficient in enumerate(quotient) if coefficient}


def errors_for_syndromes(target, indices):
    """Error values at 14 given indices whose syndromes equal `target`."""
    powers = [rs.position(index) for index in indices]
    size = rs.PARITY_SYMBOLS
    if len(powers) != size:
        raise ValueError("need %d indices" % size)
    # Rows i: sum_l e_l alpha^(i*p_l) = S_i, solved by Gauss-Jordan elimination
    rows = [[gf.alpha_pow(i * p) for p in powers] + [target[i]] for i in range(size)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = gf.inv(rows[column][column])
        rows[column] = [gf.mul(v, scale) for v in rows[column]]
        for r in range(size):
            factor = rows[r][column]
            if r != column and factor:
                rows[r] = [v ^ gf.mul(factor, w) for v, w in zip(rows[r], rows[column])]
    return {index: rows[k][size] for k, index in enumerate(indices) if rows[k][size]}
