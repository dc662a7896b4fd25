import random

import pytest

import txffe_model as m


def gf2_mulmod(a, b, poly, degree):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a >> degree & 1:
            a ^= poly
    return result


def gf2_powmod(exponent, poly, degree):
    result, base = 1, 2
    while exponent:
        if exponent & 1:
            result = gf2_mulmod(result, base, poly, degree)
        base = gf2_mulmod(base, base, poly, degree)
        exponent >>= 1
    return result


def prime_factors(value):
    factors, d = set(), 2
    while d * d <= value:
        while value % d == 0:
            factors.add(d)
            value //= d
        d += 1
    if value > 1:
        factors.add(value)
    return factors


@pytest.mark.parametrize("code", range(6))
def test_prbs_polynomial_is_primitive(code):
    degree, terms = m.PRBS[code]
    poly = 1
    for t in terms:
        poly |= 1 << t
    period = (1 << degree) - 1
    assert gf2_powmod(period, poly, degree) == 1
    for q in prime_factors(period):
        assert gf2_powmod(period // q, poly, degree) != 1


@pytest.mark.parametrize("code", range(4))
def test_prbs_period(code):
    degree = m.PRBS[code][0]
    period = (1 << degree) - 1
    prbs = m.Prbs(code, 0x55)
    start = list(prbs.history)
    for n in range(1, period + 1):
        prbs.bit()
        if prbs.history == start:
            break
    assert n == period


@pytest.mark.parametrize("code", range(6))
def test_prbs_follows_recurrence_from_seed(code):
    degree, terms = m.PRBS[code]
    seed = random.Random(code).randrange(1, 1 << 31)
    prefix = [(seed >> i) & 1 for i in range(degree)]
    if not any(prefix):
        prefix = [1] * degree
    s = prefix + m.Prbs(code, seed).bits(500)
    for n in range(degree, len(s)):
        expected = 0
        for t in terms:
            expected ^= s[n - t]
        assert s[n] == expected


def test_prbs7_first_bits_from_all_ones():
    # worked by hand from s(-7..-1) = 1
    assert m.Prbs(0, 0).bits(16) == [0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 1, 1, 0, 0]


def test_zero_seed_is_all_ones():
    assert m.Prbs(5, 0).bits(200) == m.Prbs(5, 0x7FFFFFFF).bits(200)
    assert m.Prbs(0, 0x80).bits(50) == m.Prbs(0, 0x7F).bits(50)


def test_quaternary_and_binary_forms():
    bits = m.Prbs(5, 1234).bits(2 * 96 * 2)
    q = m.LaneSource(m.lane_cfg(5, q=1), 1234)
    for t in range(2):
        word = q.word()
        for i in range(96):
            assert word[i] == 2 * bits[192 * t + 2 * i] + bits[192 * t + 2 * i + 1]
    b = m.LaneSource(m.lane_cfg(5, gray=1), 1234)
    assert b.word() == [3 * x for x in bits[:96]]


def test_precode_inverse():
    rng = random.Random(3)
    symbols = [rng.randrange(4) for _ in range(1000)]
    assert m.unprecode(m.precode(symbols)) == symbols


def test_lane_precode_spans_words():
    cfg = m.lane_cfg(5, q=1, gray=1, precode=1)
    coded = sum(m.LaneSource(cfg, 99).words(3), [])
    raw = sum(m.LaneSource(m.lane_cfg(5, q=1), 99).words(3), [])
    assert m.unprecode(coded) == [m.GRAY[s] for s in raw]


def test_user_pattern_wraps_on_rows():
    rows = [m.pack_word([r % 4] * 96) for r in range(3)]
    source = m.LaneSource(m.lane_cfg(m.SRC_USER, rows=3), 0, rows)
    assert [w[0] for w in source.words(7)] == [0, 1, 2, 0, 1, 2, 0]


def test_constant_skips_gray():
    source = m.LaneSource(m.lane_cfg(m.SRC_CONSTANT, gray=1, level=2), 0)
    assert source.word() == [2] * 96


def hand_tables():
    entries = [0] * m.TABLE_ENTRIES
    for p in range(4):
        for c in range(4):
            entries[4 * p + c] = 10 * p + c
    for s in range(4):
        entries[m.table_address(0, s)] = 100 + s
        entries[m.table_address(1, s)] = -20 * s
        entries[m.table_address(3, s)] = -s
        entries[m.table_address(4, s)] = 2 * s
        entries[m.table_address(5, s)] = 3 * s
        entries[m.table_address(6, s)] = -4 * s
    return entries


def test_fir_hand_worked_sample():
    # s(n-4) .. s(n+2) = 1 2 3 0 2 1 3
    symbols = {-4: 1, -3: 2, -2: 3, -1: 0, 0: 2, 1: 1, 2: 3}
    # T0[3] + T1[1] + M[0, 2] + T3[0] + T4[3] + T5[2] + T6[1]
    # = 103 - 20 + 2 + 0 + 6 + 6 - 4 = 93, sample 221
    assert m.fir_sample(hand_tables(), 7, symbols.get) == 221
    assert m.fir_sample(hand_tables(), 5, symbols.get) == 103 - 20 + 2 + 0 + 6 + 128


def test_fir_saturates():
    entries = [400] * m.TABLE_ENTRIES
    assert m.fir_sample(entries, 7, lambda k: 0) == 255
    entries = [-30] * m.TABLE_ENTRIES
    assert m.fir_sample(entries, 5, lambda k: 0) == 0
    assert m.fir_sample([0] * m.TABLE_ENTRIES, 8, lambda k: 3) == 128


def test_partition_framing():
    rng = random.Random(5)
    entries = [rng.randrange(-100, 100) for _ in range(m.TABLE_ENTRIES)]
    words = [[rng.randrange(4) for _ in range(96)] for _ in range(3)]
    changed = [list(w) for w in words]
    changed[1][0] = (changed[1][0] + 1) % 4
    before = m.lane_outputs(entries, 7, words)
    after = m.lane_outputs(entries, 7, changed)
    assert before[0] == after[0]
    even_diff = [j for j in range(48) if before[1][0][j] != after[1][0][j]]
    odd_diff = [j for j in range(48) if before[1][1][j] != after[1][1][j]]
    # symbol 96 feeds even samples j = 0..3 and, as history, odd samples j = 0..2
    assert set(even_diff) <= {0, 1, 2, 3}
    assert set(odd_diff) <= {0, 1, 2}
    assert odd_diff


def test_table_builder_hand_values():
    words = [0] * 16
    words[0] = m.tap_word(-1)
    words[1] = m.tap_word(-512)
    words[2] = m.tap_word(256)
    words[3] = m.tap_word(511)
    for s, level in enumerate((-512, -3, 100, 511)):
        words[8 + s] = m.level_word(level)
    words[12 + 2] = m.adjust_word([-3, 63, -64, 0])
    entries = m.build_tables(words)
    assert entries[m.table_address(0, 2)] == -1
    assert entries[m.table_address(0, 1)] == 0
    assert entries[m.table_address(1, 0)] == 511
    assert entries[m.table_address(1, 3)] == -511
    assert entries[m.table_address(3, 0)] == -511
    assert entries[4 * 0 + 2] == 47
    assert entries[4 * 1 + 2] == 113
    assert entries[4 * 2 + 2] == -14
    assert entries[4 * 3 + 0] == -256
    assert entries[4 * 1 + 1] == -2


def test_adapter_sign_sign_step():
    capture = [0] * m.CAPTURE_SAMPLES
    capture[10] = 500
    capture[10 - 4] = (-7) & 0xFFFF
    words = [0] * 16
    words[0] = m.tap_word(-510, 0, 1)
    words[1] = m.tap_word(-510, 0, 1)
    words[2] = m.tap_word(100, 499, 1)
    words[3] = m.tap_word(509, 25, 1)
    words[4] = m.tap_word(7, 0, 0)
    out = m.adapt_pass(words, capture, 10, 2, 4, 5)
    weights = [m.signed(w, 10) for w in out[:5]]
    # taps 0, 1 read index 6 (e = -7) and 8 (e = 0), tap 2 index 10, tap 3 index 12
    assert weights == [-506, -510, 96, 511, 7]
    assert [w >> 10 for w in out[:5]] == [w >> 10 for w in words[:5]]
