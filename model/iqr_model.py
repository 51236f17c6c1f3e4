"""Bit-exact reference model of one SHIBATA-IQR node.

Every value is a Python integer in the fixed-point format that the
specification gives it. A complex value is a pair (real, imaginary).
"""

import math

USERS = 16
ROWS_PER_GROUP = 8
WORDS_PER_FACTOR = USERS * USERS // 4
WORDS_PER_ROWS = ROWS_PER_GROUP * USERS // 4

NOISE_VARIANCE_MIN = 64
NOISE_VARIANCE_MAX = 65536

RSQRT_INDEX_BITS = 10
RSQRT_TABLE_FIRST = 64
RSQRT_TABLE_LAST = 255


# rounding and saturation

def round_shift(value, shift):
    """Shift right by `shift` bits with round-to-nearest-even; a negative shift is a left shift."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# reciprocal square root

def rsqrt_table():
    """Seed table, indexed by the top 8 bits of the normalized mantissa (Q2.16 >> 10)."""
    table = {}
    for index in range(RSQRT_TABLE_FIRST, RSQRT_TABLE_LAST + 1):
        midpoint = (index + 0.5) / 64.0
        table[index] = int(math.floor(65536.0 / math.sqrt(midpoint) + 0.5))
    return table


RSQRT_TABLE = rsqrt_table()


def rsqrt(value):
    """1/sqrt(value / 2^16) as (mantissa Q1.16, exponent e): result = mantissa / 2^16 * 2^-e."""
    assert 1 <= value < (1 << 36)
    leading = value.bit_length() - 1
    exponent = (leading - 16) // 2
    if exponent >= 0:
        mantissa = value >> (2 * exponent)
    else:
        mantissa = value << (-2 * exponent)
    assert (1 << 16) <= mantissa < (1 << 18)
    seed = RSQRT_TABLE[mantissa >> RSQRT_INDEX_BITS]
    square = round_shift(seed * seed, 16)
    product = round_shift(mantissa * square, 16)
    correction = 3 * 65536 - product
    result = round_shift(seed * correction, 17)
    result = min(result, 65536)
    return result, exponent


# first-node seed

def seed_entry(noise_variance):
    """Diagonal entry of the seeded factor, sigma^-1, as a 16-bit link value (Q6.10)."""
    clamped = max(NOISE_VARIANCE_MIN, min(NOISE_VARIANCE_MAX, noise_variance))
    mantissa, exponent = rsqrt(clamped)
    return saturate(round_shift(mantissa, 6 + exponent), 16)


def seed_factor_link(noise_variance):
    diagonal = seed_entry(noise_variance)
    return [[(diagonal if j == k else 0, 0) for k in range(USERS)] for j in range(USERS)]


# tile arithmetic

def projection_term(factor, coefficient):
    """Tile term F_jk conj(h_k): Q6.12 times Q1.15, rounded to Q9.15 (24 bits)."""
    fr, fi = factor
    hr, hi = coefficient
    real = saturate(round_shift(fr * hr + fi * hi, 12), 24)
    imag = saturate(round_shift(fi * hr - fr * hi, 12), 24)
    return real, imag


def rotate(cosine, sine, cross, factor):
    """One Givens step on (x_k, F_jk); both results use the old x_k."""
    sr, si = sine
    xr, xi = cross
    fr, fi = factor
    new_xr = saturate(round_shift(cosine * xr + sr * fr + si * fi, 16), 18)
    new_xi = saturate(round_shift(cosine * xi + sr * fi - si * fr, 16), 18)
    new_fr = saturate(round_shift(cosine * fr - sr * xr + si * xi, 16), 18)
    new_fi = saturate(round_shift(cosine * fi - sr * xi - si * xr, 16), 18)
    return (new_xr, new_xi), (new_fr, new_fi)


# gather and rotation unit

def gather(terms):
    real = saturate(sum(t[0] for t in terms), 24)
    imag = saturate(sum(t[1] for t in terms), 24)
    return real, imag


def rotation_parameters(projection):
    """Cosines (Q1.16) and sines (Q1.16 pairs) for one row from its 16 projected entries b_j (Q9.15)."""
    norm_square = 1 << 16
    norm_previous = 1 << 16
    cosines = []
    sines = []
    for br, bi in projection:
        energy = round_shift(br * br + bi * bi, 14)
        norm_square = min(norm_square + energy, (1 << 36) - 1)
        mantissa, exponent = rsqrt(norm_square)
        cosine = min(round_shift(norm_previous * mantissa, 16 + exponent), 1 << 16)
        sr = saturate(round_shift(br * mantissa, 15 + exponent), 18)
        si = saturate(round_shift(bi * mantissa, 15 + exponent), 18)
        norm_previous = round_shift(norm_square * mantissa, 16 + exponent)
        cosines.append(cosine)
        sines.append((sr, si))
    return cosines, sines


# one group through one node

def link_to_internal(entry):
    return entry[0] << 2, entry[1] << 2


def internal_to_link(entry):
    return saturate(round_shift(entry[0], 2), 16), saturate(round_shift(entry[1], 2), 16)


def fold_row(factor, row):
    """Fold one channel row (16 Q1.15 pairs) into the factor (16 x 16 Q6.12 pairs), in place."""
    projection = []
    for j in range(USERS):
        projection.append(gather([projection_term(factor[j][k], row[k]) for k in range(USERS)]))
    cosines, sines = rotation_parameters(projection)
    cross = [(0, 0)] * USERS
    for j in range(USERS):
        for k in range(USERS):
            cross[k], factor[j][k] = rotate(cosines[j], sines[j], cross[k], factor[j][k])
    return projection, cosines, sines


def fold_group(factor_link, rows):
    """One group: link factor in (16 x 16 pairs, Q6.10), eight rows, link factor out."""
    factor = [[link_to_internal(factor_link[j][k]) for k in range(USERS)] for j in range(USERS)]
    for row in rows:
        fold_row(factor, row)
    return [[internal_to_link(factor[j][k]) for k in range(USERS)] for j in range(USERS)]


# word packing, shared by the link, the channel-row input and the load bus

def pack_word(entries):
    """Four pairs of 16-bit values into one 128-bit word; lane l holds real in [32l+15:32l], imaginary above."""
    word = 0
    for lane, (real, imag) in enumerate(entries):
        word |= to_unsigned(real, 16) << (32 * lane)
        word |= to_unsigned(imag, 16) << (32 * lane + 16)
    return word


def unpack_word(word):
    entries = []
    for lane in range(4):
        real = to_signed(word >> (32 * lane), 16)
        imag = to_signed(word >> (32 * lane + 16), 16)
        entries.append((real, imag))
    return entries


def factor_to_words(factor_link):
    words = []
    for j in range(USERS):
        for quad in range(USERS // 4):
            words.append(pack_word(factor_link[j][4 * quad:4 * quad + 4]))
    return words


def words_to_factor(words):
    assert len(words) == WORDS_PER_FACTOR
    factor = []
    for j in range(USERS):
        row = []
        for quad in range(USERS // 4):
            row.extend(unpack_word(words[4 * j + quad]))
        factor.append(row)
    return factor


def rows_to_words(rows):
    words = []
    for row in rows:
        for quad in range(USERS // 4):
            words.append(pack_word(row[4 * quad:4 * quad + 4]))
    return words


def words_to_rows(words):
    assert len(words) == WORDS_PER_ROWS
    rows = []
    for r in range(ROWS_PER_GROUP):
        row = []
        for quad in range(USERS // 4):
            row.extend(unpack_word(words[4 * r + quad]))
        rows.append(row)
    return rows


def node_group(factor_words, row_words, first_node=False, noise_variance=NOISE_VARIANCE_MAX):
    """The 64 chain-out words of one group, from its 64 chain-in words (ignored on a first node) and 32 row words."""
    if first_node:
        factor_link = seed_factor_link(noise_variance)
    else:
        factor_link = words_to_factor(factor_words)
    return factor_to_words(fold_group(factor_link, words_to_rows(row_words)))
