"""Tests of the reference model and of the committed test vectors."""

import filecmp
import fractions
import math
import random

import pytest

import gen_vectors
import iqr_model as model

# Worst error of the sweep in test_rsqrt_whole_range, found at X = 67597. The
# bound sits just above it to catch any loss of accuracy in the seed table or
# the Newton step.
RSQRT_WORST_RELATIVE_ERROR = 3.39e-5

ACCURACY_BOUND = 0.02
CHAIN_NODES = 8


# rounding and saturation

@pytest.mark.parametrize("value, shift, expected", [
    (3, 1, 2), (5, 1, 2), (7, 1, 4), (1, 1, 0),
    (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
    (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2),
    (0x18000, 16, 2), (0x28000, 16, 2), (-0x18000, 16, -2), (-0x28000, 16, -2),
])
def test_round_shift_ties_to_even(value, shift, expected):
    assert model.round_shift(value, shift) == expected


def test_round_shift_against_exact_rounding():
    rng = random.Random(7)
    values = list(range(-300, 301)) + [rng.randint(-(1 << 40), 1 << 40) for _ in range(2000)]
    for shift in range(1, 18):
        for value in values:
            # round() of a Fraction rounds half to even
            assert model.round_shift(value, shift) == round(fractions.Fraction(value, 1 << shift)), (value, shift)


def test_round_shift_zero_and_left_shifts():
    for value in (0, 1, -1, 12345, -12345, (1 << 35) - 1, -(1 << 35)):
        assert model.round_shift(value, 0) == value
        for shift in range(1, 6):
            assert model.round_shift(value, -shift) == value * (1 << shift)


@pytest.mark.parametrize("width", [16, 18, 24, 36])
def test_saturate(width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    assert model.saturate(high, width) == high
    assert model.saturate(high + 1, width) == high
    assert model.saturate(1 << (width + 3), width) == high
    assert model.saturate(low, width) == low
    assert model.saturate(low - 1, width) == low
    assert model.saturate(-(1 << (width + 3)), width) == low
    for value in (0, 1, -1, high - 1, low + 1):
        assert model.saturate(value, width) == value


# word packing

def test_pack_word_lane_layout():
    word = model.pack_word([(1, 0), (0, -1), (-32768, 0), (0, 32767)])
    assert word == (0x0001 | 0xFFFF << 48 | 0x8000 << 64 | 0x7FFF << 112)


def test_pack_unpack_round_trip():
    rng = random.Random(11)
    for _ in range(2000):
        entries = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
        assert model.unpack_word(model.pack_word(entries)) == entries
        word = rng.getrandbits(128)
        assert model.pack_word(model.unpack_word(word)) == word


def test_factor_and_rows_round_trip():
    rng = random.Random(12)
    factor = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for k in range(16)] for j in range(16)]
    words = model.factor_to_words(factor)
    assert len(words) == model.WORDS_PER_FACTOR
    assert model.words_to_factor(words) == factor
    assert model.unpack_word(words[4 * 5 + 2])[3] == factor[5][11]

    rows = factor[:model.ROWS_PER_GROUP]
    words = model.rows_to_words(rows)
    assert len(words) == model.WORDS_PER_ROWS
    assert model.words_to_rows(words) == rows
    assert model.unpack_word(words[4 * 7 + 3])[0] == rows[7][12]


# reciprocal square root

def rsqrt_relative_error(value):
    mantissa, exponent = model.rsqrt(value)
    exact = 1.0 / math.sqrt(value / 65536.0)
    return abs(mantissa / 65536.0 * 2.0 ** -exponent - exact) / exact


def test_rsqrt_whole_range():
    # Every input below 2^18 is normalized without loss, which covers every
    # mantissa. Above it the mantissa is truncated, and the error within one
    # mantissa's span is largest at an end, so we also take the upper end of
    # every span at the largest exponent.
    worst = 0.0
    for value in range(1, 1 << 18):
        worst = max(worst, rsqrt_relative_error(value))
    for mantissa in range(1 << 16, 1 << 18):
        worst = max(worst, rsqrt_relative_error((mantissa + 1) * 4 ** 9 - 1))
    assert worst <= RSQRT_WORST_RELATIVE_ERROR


def test_rsqrt_exponent_and_ends():
    # 1.0 comes out one LSB low (65535), which the cosine ceiling leaves as is
    assert model.rsqrt(1 << 16) == (65535, 0)
    assert model.rsqrt(1 << 18)[1] == 1
    assert model.rsqrt(1)[1] == -8
    assert model.rsqrt((1 << 36) - 1)[1] == 9
    for value in (1, 2, 3, (1 << 16) - 1, (1 << 36) - 1):
        mantissa, _ = model.rsqrt(value)
        assert (1 << 15) <= mantissa <= (1 << 16)


# first-node seed

def test_seed_entry_in_range():
    for noise_variance in range(model.NOISE_VARIANCE_MIN, model.NOISE_VARIANCE_MAX + 1):
        exact = 1024.0 / math.sqrt(noise_variance / 65536.0)
        error = abs(model.seed_entry(noise_variance) - min(exact, 32767))
        assert error <= 0.5 + RSQRT_WORST_RELATIVE_ERROR * exact, noise_variance
    assert model.seed_entry(64) == 32767
    assert model.seed_entry(65536) == 1024
    assert model.seed_entry(16384) == 2048


def test_seed_entry_clamps():
    low = model.seed_entry(model.NOISE_VARIANCE_MIN)
    high = model.seed_entry(model.NOISE_VARIANCE_MAX)
    for noise_variance in range(0, model.NOISE_VARIANCE_MIN):
        assert model.seed_entry(noise_variance) == low
    for noise_variance in list(range(65537, 66000)) + [(1 << 17) - 1]:
        assert model.seed_entry(noise_variance) == high


def test_seed_factor_link():
    factor = model.seed_factor_link(4096)
    for j in range(model.USERS):
        for k in range(model.USERS):
            assert factor[j][k] == ((4096, 0) if j == k else (0, 0))


# floating-point comparison of a full chain

def inverse(matrix):
    size = len(matrix)
    work = [list(row) + [complex(i == j) for j in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(work[i][column]))
        work[column], work[pivot] = work[pivot], work[column]
        scale = work[column][column]
        work[column] = [value / scale for value in work[column]]
        for i in range(size):
            if i != column and work[i][column] != 0:
                factor = work[i][column]
                work[i] = [a - factor * b for a, b in zip(work[i], work[column])]
    return [row[size:] for row in work]


def frobenius(matrix):
    return math.sqrt(sum(abs(value) ** 2 for row in matrix for value in row))


def chain_error(noise_variance, seed):
    rng = random.Random(seed)
    users = range(model.USERS)
    words = None
    channel = []
    for node in range(CHAIN_NODES):
        rows = gen_vectors.gaussian_rows(rng)
        channel += rows
        words = model.node_group(words, model.rows_to_words(rows),
                                 first_node=(node == 0), noise_variance=noise_variance)

    factor = [[complex(*entry) / 1024 for entry in row] for row in model.words_to_factor(words)]
    product = [[sum(factor[m][i].conjugate() * factor[m][j] for m in users) for j in users] for i in users]

    h = [[complex(*entry) / 32768 for entry in row] for row in channel]
    sigma2 = noise_variance / 65536
    gram = [[(sigma2 if i == j else 0) + sum(row[i].conjugate() * row[j] for row in h) for j in users]
            for i in users]
    expected = inverse(gram)

    difference = [[product[i][j] - expected[i][j] for j in users] for i in users]
    return frobenius(difference) / frobenius(expected)


@pytest.mark.parametrize("noise_variance", [64, 2048, 65536])
@pytest.mark.parametrize("seed", [101, 102, 103])
def test_chain_against_double_precision(noise_variance, seed):
    assert chain_error(noise_variance, seed) < ACCURACY_BOUND


# committed vectors

def test_committed_vectors_are_current(tmp_path):
    committed = gen_vectors.DEFAULT_OUTPUT
    gen_vectors.generate(tmp_path)
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    assert generated == sorted(path.relative_to(committed) for path in committed.rglob("*.hex"))
    for name in generated:
        assert filecmp.cmp(tmp_path / name, committed / name, shallow=False), name
