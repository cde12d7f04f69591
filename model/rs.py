# ----------------------------------------------------------------------
# rs.py
# RS(520,506) encoder and decoder reference model
# ----------------------------------------------------------------------
"""Codewords are lists of 520 symbols in transmission order.

Index s holds the coefficient of x^p with p = 519 - s, so index 0 is sent
first and indices 506..519 are parity. Words are 50-bit ints of five
symbols, symbol j (first in time at j = 0) in bits [10j+9:10j].
"""

from dataclasses import dataclass, field

from . import gf

CODE_SYMBOLS    = 520
DATA_SYMBOLS    = 506
PARITY_SYMBOLS  = 14
T_CORRECT       = 7
SYMBOLS         = 5                     # symbols per word
WORD_BITS       = SYMBOLS * gf.SYMBOL_BITS
CODEWORD_WORDS  = CODE_SYMBOLS // SYMBOLS
LAMBDA_TERMS    = T_CORRECT + 1
OMEGA_TERMS     = T_CORRECT

SYMBOL_MASK = gf.FIELD_SIZE - 1


def position(index):
    """Power of x held by transmission index `index`."""
    return CODE_SYMBOLS - 1 - index


def index_of(power):
    return CODE_SYMBOLS - 1 - power

# ----------------------------------------------------------------------
# Word layout
# ----------------------------------------------------------------------

def pack_word(symbols):
    word = 0
    for lane, symbol in enumerate(symbols):
        word |= (symbol & SYMBOL_MASK) << (gf.SYMBOL_BITS * lane)
    return word


def unpack_word(word):
    return [(word >> (gf.SYMBOL_BITS * lane)) & SYMBOL_MASK for lane in range(SYMBOLS)]


def to_words(symbols):
    return [pack_word(symbols[start:start + SYMBOLS])
            for start in range(0, len(symbols), SYMBOLS)]


def from_words(words):
    symbols = []
    for word in words:
        symbols.extend(unpack_word(word))
    return symbols

# ----------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------

def _generator():
    poly = [1]
    for i in range(PARITY_SYMBOLS):
        poly = gf.poly_mul(poly, [gf.alpha_pow(i), 1])
    return poly


GENERATOR = _generator()                # lowest degree first, monic, degree 14


def encode(data):
    """Systematic codeword for 506 data symbols, parity last."""
    if len(data) != DATA_SYMBOLS:
        raise ValueError("expected %d data symbols" % DATA_SYMBOLS)
    # LFSR division of d(x)*x^14 by g(x), highest degree first
    remainder = [0] * PARITY_SYMBOLS    # remainder[k] is the coefficient of x^k
    generator_logs = [gf.LOG[c] for c in GENERATOR[:PARITY_SYMBOLS]]
    for symbol in data:
        feedback = symbol ^ remainder[PARITY_SYMBOLS - 1]
        if feedback == 0:
            remainder = [0] + remainder[:-1]
            continue
        log = gf.LOG[feedback]
        remainder = [gf.EXP[log + generator_logs[0]]] + [
            remainder[k - 1] ^ gf.EXP[log + generator_logs[k]]
            for k in range(1, PARITY_SYMBOLS)]
    return list(data) + remainder[::-1]

# ----------------------------------------------------------------------
# Syndromes
# ----------------------------------------------------------------------

def syndromes(received):
    """S_i = R(alpha^i), i = 0..13, one symbol at a time."""
    result = []
    for i in range(PARITY_SYMBOLS):
        accumulator = 0
        for symbol in received:
            if accumulator:
                accumulator = gf.EXP[gf.LOG[accumulator] + i] ^ symbol
            else:
                accumulator = symbol
        result.append(accumulator)
    return result


def syndromes_by_word(words):
    """Same sums, five symbols a cycle with constant multipliers only."""
    constants = [[gf.alpha_pow((SYMBOLS - lane) * i) for lane in range(SYMBOLS + 1)]
                 for i in range(PARITY_SYMBOLS)]
    result = [0] * PARITY_SYMBOLS
    for word in words:
        lanes = unpack_word(word)
        for i in range(PARITY_SYMBOLS):
            step = constants[i]
            total = gf.mul(result[i], step[0])
            for lane, symbol in enumerate(lanes):
                total ^= gf.mul(symbol, step[lane + 1])
            result[i] = total
    return result


def syndromes_of_errors(errors):
    """Syndromes of an error pattern given as {power: value}."""
    result = []
    for i in range(PARITY_SYMBOLS):
        total = 0
        for power, value in errors.items():
            total ^= gf.mul(value, gf.alpha_pow(power * i))
        result.append(total)
    return result

# ----------------------------------------------------------------------
# Key equation
# ----------------------------------------------------------------------

def berlekamp_massey(syndrome_values):
    """Inversionless Berlekamp-Massey with 8-term Lambda and B registers.

    Returns (Lambda[0..7], Omega[0..6], L). Terms above x^7 are dropped at
    every step, as in the hardware. L is exact up to 14 because it can only
    change while L <= 6, when Lambda fits the register.
    """
    lam = [1] + [0] * (LAMBDA_TERMS - 1)
    previous = [1] + [0] * (LAMBDA_TERMS - 1)
    gamma = 1
    length = 0
    for r in range(PARITY_SYMBOLS):
        delta = 0
        for j in range(min(r, LAMBDA_TERMS - 1) + 1):
            delta ^= gf.mul(lam[j], syndrome_values[r - j])
        shifted = [0] + previous[:-1]
        updated = [gf.mul(gamma, lam[j]) ^ gf.mul(delta, shifted[j])
                   for j in range(LAMBDA_TERMS)]
        if delta != 0 and 2 * length <= r:
            previous = lam
            length = r + 1 - length
            gamma = delta
        else:
            previous = shifted
        lam = updated
    return lam, omega_of(syndrome_values, lam), length


def berlekamp_massey_full(syndrome_values):
    """Same iteration without truncation, for cross-checks only."""
    terms = PARITY_SYMBOLS + 1
    lam = [1] + [0] * (terms - 1)
    previous = [1] + [0] * (terms - 1)
    gamma = 1
    length = 0
    for r in range(PARITY_SYMBOLS):
        delta = 0
        for j in range(r + 1):
            delta ^= gf.mul(lam[j], syndrome_values[r - j])
        shifted = [0] + previous[:-1]
        updated = [gf.mul(gamma, lam[j]) ^ gf.mul(delta, shifted[j])
                   for j in range(terms)]
        if delta != 0 and 2 * length <= r:
            previous = lam
            length = r + 1 - length
            gamma = delta
        else:
            previous = shifted
        lam = updated
    return lam, length


def omega_of(syndrome_values, lam):
    """Omega = S(x)*Lambda(x) mod x^14, terms 0..6."""
    omega = []
    for k in range(OMEGA_TERMS):
        total = 0
        for j in range(min(k, len(lam) - 1) + 1):
            total ^= gf.mul(lam[j], syndrome_values[k - j])
        omega.append(total)
    return omega


def normalise(lam, omega):
    """Scale Lambda and Omega so that Lambda_0 = 1."""
    if lam[0] == 0:
        raise ValueError("Lambda_0 is zero")
    scale = gf.inv(lam[0])
    return gf.poly_scale(lam, scale), gf.poly_scale(omega, scale)

# ----------------------------------------------------------------------
# Chien search and Forney
# ----------------------------------------------------------------------

@dataclass
class LaneResult:
    power: int
    root: bool
    omega_value: int
    lambda_odd_value: int
    error_value: int


def _terms(coefficients):
    return [(k, gf.LOG[c]) for k, c in enumerate(coefficients) if c]


def _evaluate(lambda_terms, omega_terms, power):
    lambda_even = 0
    lambda_odd = 0
    for k, log in lambda_terms:
        term = gf.EXP[(log - k * power) % gf.ORDER]
        if k & 1:
            lambda_odd ^= term
        else:
            lambda_even ^= term
    omega_value = 0
    for k, log in omega_terms:
        omega_value ^= gf.EXP[(log - k * power) % gf.ORDER]
    return LaneResult(
        power=power,
        root=(lambda_even ^ lambda_odd) == 0,
        omega_value=omega_value,
        lambda_odd_value=lambda_odd,
        error_value=gf.mul(omega_value, gf.inv(lambda_odd)),
    )


def evaluate_position(lam, omega, power):
    """Chien and Forney values at X = alpha^power."""
    return _evaluate(_terms(lam), _terms(omega), power)


def chien_forney(lam, omega):
    """Per-position results over the 520 positions, in transmission order."""
    lambda_terms = _terms(lam)
    omega_terms = _terms(omega)
    return [_evaluate(lambda_terms, omega_terms, position(index))
            for index in range(CODE_SYMBOLS)]


@dataclass
class WordResult:
    root_mask: int
    omega_values: int
    lambda_odd_values: int
    error_values: int


def chien_forney_words(lam, omega):
    """The same results grouped as the 104 Chien output words."""
    return group_words(chien_forney(lam, omega))


def group_words(lanes):
    words = []
    for start in range(0, CODE_SYMBOLS, SYMBOLS):
        group = lanes[start:start + SYMBOLS]
        words.append(WordResult(
            root_mask=sum(1 << j for j, lane in enumerate(group) if lane.root),
            omega_values=pack_word([lane.omega_value for lane in group]),
            lambda_odd_values=pack_word([lane.lambda_odd_value for lane in group]),
            error_values=pack_word([lane.error_value for lane in group]),
        ))
    return words

# ----------------------------------------------------------------------
# Decode outcome
# ----------------------------------------------------------------------

@dataclass
class DecodeResult:
    corrected: list
    corrected_count: int
    uncorrectable: bool
    length: int
    lam: list
    omega: list
    syndromes: list
    root_indices: list = field(default_factory=list)
    lanes: list = None                  # Chien results, absent when L > 7


def decode(received):
    """Decode one codeword with the hardware's outcome rule.

    L > 7: nothing changes, count 0, flagged. Otherwise every root found
    among the 520 positions is corrected and counted, and the codeword is
    flagged when the root count differs from L; those corrections stand.
    """
    syndrome_values = syndromes(received)
    lam, omega, length = berlekamp_massey(syndrome_values)
    corrected = list(received)
    if length > T_CORRECT:
        return DecodeResult(corrected, 0, True, length, lam, omega, syndrome_values)
    roots = []
    lanes = chien_forney(lam, omega)
    for index, lane in enumerate(lanes):
        if lane.root:
            roots.append(index)
            corrected[index] ^= lane.error_value
    return DecodeResult(corrected, len(roots), len(roots) != length, length,
                        lam, omega, syndrome_values, roots, lanes)


def is_codeword(symbols):
    return not any(syndromes(symbols))
